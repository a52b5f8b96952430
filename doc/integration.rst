Integration notes
=================

Karibib-EQ is a complete die with its own ring of 64 pads, so integration means
the package, the board and the tester. What the pads and registers do is given
in the Karibib-EQ interface specification and is not repeated here. Release 1.0
is not signed off: the sign-off of its layout passes every check but the
mutant score (README).

Every figure and the pad table come from the release layout: flow run
``rel1`` (``make signoff`` from a clean checkout) and its whole sign-off run
``rel2``. Figures marked *18-lane pass* come from the earlier database of 18
feedback lanes that sign-off run ``eco2`` checked.

Pads
----

Every side holds 16 pads. Samples enter on the west side, symbols leave on the
east side, SPI, the core clock, the reset and ``lock`` are on the north side,
and scan is on the south side. Each side has one core VDD and one core VSS pad
near its middle, and the north side has a second pair, which makes five of
each. The remaining pads are IOVDD and IOVSS for the 3.3 V pad ring.

The table below is generated from the final database by
``flow/scripts/pinout.tcl`` (``make views``, which copies it here as
``doc/pinout.csv``) and must not be edited by hand. The order runs from south
to north on the west and east sides and from west to east on the north and
south sides. Bond pad centres are in um from the lower left corner of the die,
and every bond pad is 70 um square. The copy here is from the release
database of run ``rel1`` (die 2,650 um square).

.. csv-table:: Pads
   :file: pinout.csv
   :header-rows: 1

``make check-pinout`` holds the table to the pad list of the specification:
every signal on its side, 16 pads a side, directions and I/O cells that agree
with the signal, bond pads in order along each side, and five VDD and five VSS
pads with at least one of each on every side. It passes on the table above.
``make check-pinout-case`` shows it failing on all six items with
``tests/cases/pinout/bad_pinout.csv``, which swaps ``clk`` and ``in_clk``,
drops a west pad, turns the east VSS pad into IOVSS, makes ``spi_miso`` an
input, swaps two scan outputs and adds a short row.

Supplies and decoupling
-----------------------

The core runs at 1.2 V (1.08 V to 1.32 V) from the five VDD and five VSS pads.
The I/O cells run at 3.3 V (3.0 V to 3.6 V) from the IOVDD and IOVSS pads.
Every supply pad of a kind is joined on the die by the pad ring and, for the
core, by the core ring on TopMetal1 and TopMetal2, so the board may feed them
from one plane each.

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - full-load power at the typical corner, whole run
     - 30.21 mW
     - sign-off run ``rel2``, full-load workload over its whole run
   * - power from segment lock to the end of the run
     - 64.38 mW at full load (63.64 mW standard cells, 0.25 mW SRAM macros,
       0.49 mW I/O pads); idle 4.1% and partial load 53.1% of the
       standard-cell figure
     - ``make power-final`` on the routed netlist of ``rel1``
   * - core supply current at full load
     - at most 54 mA (64.38 mW / 1.2 V), about 11 mA a VDD pad
     - derived from the line above
   * - static IR drop of the core grid
     - 0.77% on VDD (9.26 mV) and 0.62% on VSS (7.44 mV), judged at the
       full-load draw from segment lock to the end of the run, 64.78 mW
       (62.2 mW of it on VDD)
     - sign-off run ``power_lock`` on the release database of ``rel1``

The die carries no decoupling capacitor cells. The flow fills the rows with
plain filler cells because the kit's decap cells, placed as fill after
routing, broke its Metal1 spacing rule (M1.b). At full load the core draws
about 0.45 nC in each ``clk`` cycle (54 mA for 8.33 ns), and only the
intrinsic capacitance of the cells and the grid holds the rail within a
cycle. Decoupling for the core supply must therefore be placed in the package
or as close as possible to each VDD and VSS pad pair on the board. The value
is left to the package design, since no supply noise analysis was run on the
die.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pad
     - frequency
     - use
   * - ``clk``
     - north
     - 120 MHz (8.333 ns), 25 MHz in scan shift
     - every register of the core and every SRAM
   * - ``in_clk``
     - west
     - 10.762 MHz nominal, at most ``clk`` / 11 (10.909 MHz)
     - input capture and output launch
   * - ``out_clk``
     - east (output)
     - as ``in_clk``
     - ``in_clk`` forwarded from the root of its tree
   * - ``spi_sclk``
     - north
     - at most 5 MHz
     - SPI frame logic

The three input clocks are asynchronous to each other. ``clk`` must run
whenever the chip is out of reset. Below the ATSC symbol rate the output
stream simply runs slower, with the same latency in ``in_clk`` cycles. The
outputs change after the rising edge of ``out_clk``, and the decoder must
sample them on that edge. At the slow corner ``out_clk`` leaves its pad
6.22 ns after the ``in_clk`` edge at its pad, as the late arrival of the
setup check with the sign-off's derates (run ``rel2``).

Resets and bring-up
-------------------

``rst_n`` asserts asynchronously everywhere. The register file, the datapath
on the ``clk`` side and the datapath on the ``in_clk`` side each leave reset
through their own two-stage synchronizer, so the first two are released on
the second ``clk`` edge and the third on the second ``in_clk`` edge after
``rst_n`` rises. The SPI frame logic is held in reset while ``rst_n`` is low
or ``spi_cs_n`` is high. No port takes a transfer while the logic behind it is
in reset.

#. Start ``clk`` and ``in_clk`` and hold ``rst_n`` low for at least three
   ``in_clk`` cycles. Keep ``test_mode`` and ``scan_en`` low.
#. Release ``rst_n``. The first SPI frame may start at once.
#. Optionally set ``STEP``, the thresholds and the lane enables. To change
   them in traffic with an exact effect, set ``CONTROL.SOFT_RESET``, write
   them, and clear it again. The soft reset holds the datapath on both clock
   sides and keeps the register file and the SPI port.
#. Feed samples. ``lock`` rises once the segment sync tracker has locked and
   the equalizer has met a field sync, and valid symbols leave 2,000
   ``in_clk`` cycles after the samples that carry them.

Board timing and loads
----------------------

The SDC of ``func`` describes the board, and every output was timed into
10 pF at every corner. The output pads' Liberty limit is 2.1 pF at the slow
corner while their tables reach 10 pF, so the sign-off holds these pads to
their tables instead.

.. list-table::
   :header-rows: 1

   * - interface
     - budget at the pads
     - sign-off (run ``rel2``)
   * - ``in_sample[9:0]``, ``in_valid`` to ``in_clk``
     - valid from 40 ns after the ``in_clk`` edge until the next edge
     - met
   * - ``out_*`` to ``out_clk``
     - valid 42 ns before the next ``out_clk`` edge, into 10 pF
     - worst setup slack 46.52 ns at slow (``out_seg_sync``), worst hold
       slack 0.39 ns at fast (``out_symbol[2]``)
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso`` to ``spi_sclk``
     - 80 ns each way
     - ``spi_miso`` slack 11.09 ns at slow
   * - ``lock``
     - a level, reached within 20 ns of its register
     - met
   * - ``rst_n``
     - asynchronous, reaches every synchronizer within one ``clk`` period
     - met

The SDC drives every input from an ``sg13g2_buf_4``. A board driver with a
slower edge than that must be allowed for in the input budget.

SPI access
----------

SPI is mode 0 with 32-bit frames, as the interface specification gives in its
sections *SPI frame* and *Registers*. At the board:

* ``spi_sclk`` must be low while ``spi_cs_n`` is high.
* ``spi_cs_n`` must fall at least 100 ns before the first rising edge of
  ``spi_sclk``. The frame logic leaves reset as ``spi_cs_n`` falls, without a
  synchronizer, and this is its recovery time.
* Every frame begins with a falling edge of ``spi_cs_n``, since only a high
  ``spi_cs_n`` clears the bit counter. A frame of fewer than 32 bits writes
  nothing, and bits after the 32nd are ignored.
* A frame sent while ``rst_n`` is low, or across its release, writes nothing.
* ``clk`` must run during a frame, since every register access is served on
  the ``clk`` side.

Partial load
------------

For a clean channel, write ``FFE_LANES`` = 0x000C and ``DFE_LANES_LO`` =
0x003F (``DFE_LANES_HI`` = 0). This keeps the taps 22 to 43 around the main
tap and the first 66 feedback taps, and gates the rest.

Test
----

Scan shift runs with ``test_mode`` = 1, which puts every register on ``clk``
and takes every asynchronous reset straight from ``rst_n``. The tester runs
``clk`` at 25 MHz (40 ns) with 10 ns each way. It changes every input at most
10 ns after the ``clk`` edge at its pad, and every output must be settled
10 ns before the next edge. ``rst_n`` must be held high during shift and
capture. The four chains run from ``scan_in[3:0]`` to ``scan_out[3:0]``, with
2,680 or 2,681 flops each, and the scan outputs are 0 while ``test_mode`` is 0.

In test mode ``spi_miso`` launches on the rising edge of ``clk``, like the
scan outputs, and meets the tester's strobe with 19.96 ns to spare at the
slow corner (run ``rel2``; the 18-lane pass launched it on the falling edge
and missed by 2.133 ns).

Memory BIST runs in normal operation. To run it, write 1 to ``BIST_CONTROL``,
wait for ``BIST_DONE`` (5,128 ``clk`` cycles), and read ``BIST_RESULT``, which
has one pass bit for each macro. Traffic restarts as after a soft reset.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database and its GDS
into ``$(FLOW_BUILD)/handoff``. Each step is a flow stage that reruns only
when its inputs change. ``HANDOFF_SOURCE`` may name another flow folder, whose
final database is then used as it stands. The release views were built with
``make views FLOW_BUILD=build/hand HANDOFF_SOURCE=build/flow`` from the final
database and GDS of run ``rel1``, the files that sign-off run ``rel2``
checked, and ``manifest.txt`` in the folder lists the SHA-256 of every view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - size
   * - ``karibib.gds``
     - the chip with seal ring and fill, top cell ``karibib``
     - a copy of the flow's ``final.gds``
     - 261 MB
   * - ``karibib.lef``
     - abstract of the 2,650 um die, with every layer blocked inside the
       seal ring, signal pins on Metal5 at the outer edge of each pad cell
       beside its bond pad, and supply pins on the TopMetal2 bond pads
     - ``write_abstract_lef -bloat_occupied_layers``
     - 8.5 kB
   * - ``karibib_slow_1p08V_125C.lib``, ``karibib_typ_1p20V_25C.lib``,
       ``karibib_fast_1p32V_m40C.lib``
     - timing models in ``func``: setup and hold of every input, clock to
       output of every output over 1 pF to 15 pF, clock tree latencies
     - ``write_timing_model`` in the timer, one corner per session, on the
       logical netlist and the nominal SPEF, propagated clocks, without the
       board's driving cell
     - 28 kB each
   * - ``karibib.v``
     - logical netlist of 89,014 cells, without core fillers, pad fillers,
       pad corners or bond pads. Antenna diodes are kept because the SPEF
       names their pins
     - ``write_verilog -remove_cells``
     - 24 MB
   * - ``karibib_pg.v``
     - physical netlist with every instance (215,444) and the VDD, VSS, IOVDD
       and IOVSS connections
     - ``write_verilog -include_pwr_gnd``
     - 34 MB
   * - ``karibib_nominal.spef``
     - parasitics of 86,413 nets at the extraction rules' one process model
     - OpenRCX with the kit's extraction rules
     - 91 MB
   * - ``karibib_slow_1p08V_125C.spef``, ``karibib_typ_1p20V_25C.spef``,
       ``karibib_fast_1p32V_m40C.spef``
     - the same parasitics for each extraction corner: capacitance, coupling
       included, times 1.12 at slow, 1.0 at typical and 0.88 at fast,
       resistance nominal
     - copies of the flow's final extraction (``final_CORNER.spef``)
     - 91 MB each
   * - ``constraints/func.sdc``, ``shift.sdc``, ``bist.sdc``,
       ``environment.sdc``
     - the SDC of each mode and the environment they share
     - copies of the committed files, each made only once it reads onto
       ``karibib.v`` without a warning
     - 6.6 kB
   * - ``karibib_pinout.csv``
     - the pad table above
     - ``flow/scripts/pinout.tcl``
     - 4.7 kB

The kit's extraction rules hold one process model, so the corner SPEFs are
the nominal extraction scaled as the sign-off scales it for maximum and
minimum RC (the ``C_UNIT`` of its SPEF files). The extraction stage stops if
the rules ever hold more than one model. The SDC files read each other by
paths from the folder above ``constraints/``, so they must be read from the
hand-off folder. ``bist.sdc`` names the BIST enable registers by their
netlist names.

Checks of the views
-------------------

What each view was checked against:

* ``karibib.gds`` is the file that run ``rel2`` checked, where DRC counted no marker
  and LVS passed on 215,444 instances and 86,478 nets.
* ``karibib_pg.v`` was not compared with the GDS, because the LVS target of
  OpenROAD-flow-scripts (``make lvs``) fails as installed and was not used.
* ``karibib.v`` links against the kit's Liberty, and the SDC of every mode
  reads onto it without a warning. The SDC stage of each mode enforces this,
  and it stopped without a copy on an SDC that named a missing port.
* ``karibib_nominal.spef`` read onto ``karibib.v`` gives no warning and leaves
  no driver partly annotated. The Liberty stage enforces this, and it stopped
  without a model on a netlist without the antenna diodes.
* The LEF pins and the Liberty pins were compared with the netlist's ports
  once by script, outside the flow, on the 18-lane pass, and not again.
* The pinout table passes ``make check-pinout``, and it is the same as the
  table of the 12-lane trial layout (``flow12b``).
* The output arcs of the slow model were compared with the sign-off's output
  timing, as below.

The sign-off report of ``func`` at the slow corner (run ``rel2``) gives a data
required time of 57.160 ns for every ``out_clk`` output. This is the 92.9 ns
edge, plus the arrival of ``out_clk`` at its pad and the reconvergence
credit, less the 42 ns budget and 0.25 ns of uncertainty. The arrival at each
port is that time less its slack. The model's figure is the later of its rise
and fall delays from ``in_clk``, interpolated at 10 pF by ``tclsh
scripts/port_arcs.tcl karibib_slow_1p08V_125C.lib 10``.

.. list-table::
   :header-rows: 1

   * - port
     - model at 10 pF (ns)
     - sign-off arrival (ns)
     - sign-off later by
   * - ``out_symbol[0]``
     - 9.163
     - 9.768
     - 6.6%
   * - ``out_symbol[1]``
     - 9.062
     - 9.648
     - 6.5%
   * - ``out_symbol[2]``
     - 8.961
     - 9.533
     - 6.4%
   * - ``out_symbol[3]``
     - 8.971
     - 9.544
     - 6.4%
   * - ``out_symbol[4]``
     - 9.026
     - 9.610
     - 6.5%
   * - ``out_symbol[5]``
     - 9.801
     - 10.491
     - 7.0%
   * - ``out_symbol[6]``
     - 9.679
     - 10.347
     - 6.9%
   * - ``out_symbol[7]``
     - 9.562
     - 10.218
     - 6.9%
   * - ``out_seg_sync``
     - 9.943
     - 10.642
     - 7.0%
   * - ``out_field_sync``
     - 9.688
     - 10.349
     - 6.8%
   * - ``out_valid``
     - 9.756
     - 10.424
     - 6.8%

The ports rank nearly the same way in both, and the sign-off is 6.4% to 7.0%
later. On the 18-lane pass two further models, written only to explain the
difference and not handed off, accounted for all of it: one with the derates
set to 1.0 gave exactly the same arcs, so ``write_timing_model`` leaves out the
SDC's 5% late derate, and one on a copy of the SPEF with its capacitance unit
set to 1.12 pF gave arcs that, times 1.05, equalled the sign-off arrivals
within 1 ps on all eleven ports. Those two models were not made again for the
release. The models therefore carry neither on-chip variation nor the slow
corner's RC, and the integrator must apply both at the top. ``spi_miso`` and
``lock`` were not compared, because the sign-off report prints their slack but
not their arrival.

Known limits
------------

* The design is not signed off: the mutant score of the bench stays under
  its bar (README, ``signoff/pending``). Every other sign-off check passes on
  the release layout.
* The timing models are nominal. They carry no on-chip variation and use the
  nominal SPEF rather than the sign-off's scaled parasitics.
* The models' ``out_clk`` pin has arcs related to ``out_clk`` itself, one of
  them negative. They are not usable, so the outputs must be timed from
  ``in_clk`` with the forwarding delay of ``out_clk`` taken from the sign-off
  report.
* The ``clk`` tree is 3.77 to 4.08 ns deep at the slow corner, above the
  plan's aim of 3.5 ns; it meets every timing and clock check.
* No supply noise analysis was run, and the die holds no decoupling cells
  (section *Supplies and decoupling*).
