Integration notes
=================

Karibib-EQ is a complete die with its own ring of 64 pads, so integration means
the package, the board and the tester. What the pads and registers do is given
in the Karibib-EQ interface specification and is not repeated here. Release 1.0
is not signed off, and the README lists what the last sign-off run left open.

Figures marked *18-lane pass* come from the database of 18 feedback lanes that
sign-off run ``eco2`` checked. The other figures and the pad table come from
the 12-lane database of flow run ``flow12b`` and sign-off run ``l12``.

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
and every bond pad is 70 um square. The copy here is from the 12-lane
database of run ``flow12b`` (die 2,650 um square).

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
   * - full-load power at the typical corner
     - 30.20 mW
     - sign-off run ``l12``, full-load workload over its whole run
   * - core supply current at full load
     - at most 25 mA (30.20 mW / 1.2 V), about 5 mA a VDD pad
     - derived from the line above
   * - standard-cell power from segment lock to the end of the run
     - 63.61 mW at full load; idle 4.1% and partial load 53.1% of it
     - ``make power-final`` on the routed netlist of ``flow12b``
   * - static IR drop of the core grid
     - 0.39% (4.6 mV on VDD)
     - sign-off run ``l12``

The die carries no decoupling capacitor cells. The flow fills the rows with
plain filler cells because the kit's decap cells, placed as fill after
routing, broke its Metal1 spacing rule (M1.b). At full load the core draws
about 0.21 nC in each ``clk`` cycle (25 mA for 8.33 ns), and only the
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
7.1 ns after the ``in_clk`` edge at its pad, as an early arrival with the
sign-off's derates (18-lane pass, run ``eco2``).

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
     - sign-off at the slow corner (run ``eco2``, 18-lane pass)
   * - ``in_sample[9:0]``, ``in_valid`` to ``in_clk``
     - valid from 40 ns after the ``in_clk`` edge until the next edge
     - met
   * - ``out_*`` to ``out_clk``
     - valid 42 ns before the next ``out_clk`` edge, into 10 pF
     - worst setup slack 45.57 ns (``out_symbol[7]``), worst hold slack
       0.67 ns at the fast corner (``out_symbol[3]``)
   * - ``spi_mosi``, ``spi_cs_n``, ``spi_miso`` to ``spi_sclk``
     - 80 ns each way
     - ``spi_miso`` slack 10.88 ns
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
2,993 flops each in the 18-lane pass, and the scan outputs are 0 while
``test_mode`` is 0.

In test mode ``spi_miso`` launches on the rising edge of ``clk``, like the
scan outputs. The 18-lane pass still launched it on the falling edge and
missed the strobe by 2.133 ns (run ``eco2``), so its shift timing has not yet
been seen to pass.

Memory BIST runs in normal operation. To run it, write 1 to ``BIST_CONTROL``,
wait for ``BIST_DONE`` (5,128 ``clk`` cycles), and read ``BIST_RESULT``, which
has one pass bit for each macro. Traffic restarts as after a soft reset.

Hand-off views
--------------

``make views`` builds the hand-off views from the final database and its GDS
into ``$(FLOW_BUILD)/handoff``. Each step is a flow stage that reruns only
when its inputs change. ``HANDOFF_SOURCE`` may name another flow folder, whose
final database is then used as it stands. The views of the 18-lane pass were
built from exactly the database and GDS that run ``eco2`` checked (the same
SHA-256 as in its report), and ``manifest.txt`` in the folder lists the
SHA-256 of every view.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
     - size (18-lane pass)
   * - ``karibib.gds``
     - the chip with seal ring and fill, top cell ``karibib``
     - a copy of the flow's ``final.gds``
     - 296 MB
   * - ``karibib.lef``
     - abstract of the 2,750 um die, with every layer blocked inside the
       seal ring, signal pins on Metal5 at the outer edge of each pad cell
       beside its bond pad, and supply pins on the TopMetal2 bond pads
     - ``write_abstract_lef -bloat_occupied_layers``
     - 8.5 kB
   * - ``karibib_slow_1p08V_125C.lib``, ``karibib_typ_1p20V_25C.lib``,
       ``karibib_fast_1p32V_m40C.lib``
     - timing models in ``func``: setup and hold of every input, clock to
       output of every output over 1 pF to 15 pF, clock tree latencies
     - ``write_timing_model`` in the timer, one corner per session, on the
       logical netlist and the SPEF, propagated clocks, without the board's
       driving cell
     - 28 kB each
   * - ``karibib.v``
     - logical netlist of 107,733 cells, without core fillers, pad fillers,
       pad corners or bond pads. Antenna diodes are kept because the SPEF
       names their pins
     - ``write_verilog -remove_cells``
     - 30 MB
   * - ``karibib_pg.v``
     - physical netlist with every instance (241,037) and the VDD, VSS, IOVDD
       and IOVSS connections
     - ``write_verilog -include_pwr_gnd``
     - 41 MB
   * - ``karibib_nominal.spef``
     - parasitics of 105,258 nets
     - OpenRCX with the kit's extraction rules
     - 112 MB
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

The kit's extraction rules hold one process model, so there is one SPEF. The
extraction stage stops if the rules ever hold more. The sign-off extracts the
same way and scales the capacitance by 1.12 for the slow corner and 0.88 for
the fast one (the ``C_UNIT`` of its SPEF files), which an integrator who times
the full netlist must repeat. The SDC files read each other by paths from the
folder above ``constraints/``, so they must be read from the hand-off folder.
``bist.sdc`` names the BIST enable registers by their netlist names.

Checks of the views
-------------------

What each view was checked against, on the 18-lane pass:

* ``karibib.gds`` is the file that run ``eco2`` checked, where DRC found no
  violation and LVS passed on 241,037 instances and 105,318 nets.
* ``karibib_pg.v`` holds the same 241,037 instances. It was not compared with
  the GDS, because the LVS target of OpenROAD-flow-scripts (``make lvs``)
  fails as installed and was not used.
* ``karibib.v`` links against the kit's Liberty, and the SDC of every mode
  reads onto it without a warning. The SDC stage of each mode enforces this,
  and it stopped without a copy on an SDC that named a missing port.
* ``karibib_nominal.spef`` read onto ``karibib.v`` gives no warning and leaves
  no driver partly annotated. The Liberty stage enforces this, and it stopped
  without a model on a netlist without the antenna diodes. The 56 drivers
  without parasitics are the 41 port and pad-to-port connections and 15 nets
  without loads.
* The 45 pins of ``karibib.lef`` and the 41 pins of each Liberty model are the
  netlist's ports with the same directions (four of the LEF pins are the
  supplies). This was compared once by script, outside the flow.
* The pinout table passes ``make check-pinout``.
* The output arcs of the slow model were compared with the sign-off's output
  timing, as below.

The sign-off report of ``func`` at the slow corner gives a data required time
of 58.008 ns for every ``out_clk`` output. This is the 92.9 ns edge, plus the
arrival of ``out_clk`` at its pad and the reconvergence credit, less the 42 ns
budget and 0.25 ns of uncertainty. The arrival at each port is that time less
its slack. The model's figure is the later of its rise and fall delays from
``in_clk``, interpolated at 10 pF by ``tclsh scripts/port_arcs.tcl
karibib_slow_1p08V_125C.lib 10``.

.. list-table::
   :header-rows: 1

   * - port
     - model at 10 pF (ns)
     - sign-off arrival (ns)
     - sign-off later by
   * - ``out_symbol[0]``
     - 10.922
     - 11.640
     - 6.6%
   * - ``out_symbol[1]``
     - 10.770
     - 11.465
     - 6.5%
   * - ``out_symbol[2]``
     - 10.840
     - 11.547
     - 6.5%
   * - ``out_symbol[3]``
     - 10.782
     - 11.484
     - 6.5%
   * - ``out_symbol[4]``
     - 10.755
     - 11.465
     - 6.6%
   * - ``out_symbol[5]``
     - 11.525
     - 12.340
     - 7.1%
   * - ``out_symbol[6]``
     - 11.376
     - 12.166
     - 6.9%
   * - ``out_symbol[7]``
     - 11.606
     - 12.437
     - 7.2%
   * - ``out_seg_sync``
     - 11.482
     - 12.308
     - 7.2%
   * - ``out_field_sync``
     - 11.446
     - 12.257
     - 7.1%
   * - ``out_valid``
     - 11.593
     - 12.424
     - 7.2%

The ports rank the same way in both, and the sign-off is 6.5% to 7.2% later.
Two further models, written only to explain this and not handed off, account
for all of it. One with the derates set to 1.0 gave exactly the same arcs, so
``write_timing_model`` leaves out the SDC's 5% late derate. One on a copy of
the SPEF with its capacitance unit set to 1.12 pF gave arcs that, times 1.05,
equal the sign-off arrivals within 1 ps on all eleven ports. The models
therefore carry neither on-chip variation nor the slow corner's RC, and the
integrator must apply both at the top. ``spi_miso`` and ``lock`` were not
compared, because the sign-off report prints their slack but not their
arrival.

Known limits
------------

* The design is not signed off. The README and ``signoff/pending`` list every
  open miss with its figure.
* The views and pad coordinates in the repository come from the 18-lane pass
  and must be rebuilt (``make views``) on the 12-lane database.
* The timing models are nominal. They carry no on-chip variation and use the
  nominal SPEF rather than the sign-off's scaled parasitics.
* The models' ``out_clk`` pin has arcs related to ``out_clk`` itself, one of
  them negative. They are not usable, so the outputs must be timed from
  ``in_clk`` with the forwarding delay of ``out_clk`` taken from the sign-off
  report.
* Hold missed by 0.027 ns at the fast corner on 10 internal endpoints and by
  0.004 ns at the slow corner on one macro input (run ``eco2``).
* ``spi_miso`` missed the tester's 10 ns budget in ``shift`` by 2.133 ns on the
  18-lane pass, and the output launch registers in ``shift`` sit 1.226 ns from
  the mean clock arrival against the 1.2 ns limit (run ``eco2``).
