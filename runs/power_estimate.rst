Power estimate on the synthesized netlist
=========================================

Each workload of the bench ran on the synthesized netlist of the trial
placement run (``make power-synth``, which uses Verilator with cells from
Liberty, a SAIF of the chip and OpenSTA at the typical corner). All three runs
printed BENCH PASS.

A first attempt annotated RTL activity onto the netlist by name. Only 407 pins
matched, the rest took default activity, and the ratios came out near 1
(idle 0.950, partial 1.000), so the script failed them. Simulating the
netlist itself annotated 51,135 pins.

.. code-block:: text

   full_load      standard_cell_mw 37.3537 total_mw 37.7559
   partial_load   standard_cell_mw 15.7102 total_mw 16.1126
   idle           standard_cell_mw 2.1063 total_mw 2.3995
   ratio idle           0.056 limit 0.15 PASS
   ratio partial_load   0.421 limit 0.60 PASS

These are estimates. They have no clock tree and no extracted wires, and the
SRAM power is the macros' Liberty figure.

A correction followed in commit ce94bed. Those 51,135 pins were only 17.7% of
the netlist's 288,248. Verilator leaves out of the trace every name that begins
with an underscore, which is most of the synthesized cells' nets, and OpenSTA
gave the rest default activity. With ``--trace-underscore`` every pin is
annotated, and the figures on the same netlist become:

.. list-table::
   :header-rows: 1

   * - figure
     - first estimate
     - every pin annotated
   * - full load, standard cells
     - 37.35 mW
     - 22.4 mW
   * - partial / full
     - 0.421
     - 0.443
   * - idle / full
     - 0.056
     - 0.035

The script now reports the annotated share, so a run with few pins annotated
can be seen.

The idle activity also holds the enable rule (``make check-idle-enables``).
The four input macros are enabled only while written, and the output, profile
and save macros and every BIST port never. The full-load activity fails the
same check, as it must. On the placed database 11,917 of 11,972 flops (99.5%)
take their clock through a gate (``make check-gating``). With every third
gated flop moved onto the clock pad's net the check fails at 66.5%.

.. code-block:: text

   u_inbuf/u_mem_0   A_MEN high 5783796 ps, A_WEN high 5783796 ps: PASS written only
   u_outbuf/u_mem_0  A_MEN high       0 ps, A_WEN high       0 ps: PASS
   PASS gating_share 0.995 (11917 of 11972 flops), target 0.90

Twelve feedback lanes
---------------------

With ``DFE_LANES`` at 12 the partial load keeps 8 of 18 lanes instead of 8
of 24, so we measured the ratios again on the 12-lane synthesized netlist
(``build/flow12/1_synth.v``) and after the clock tree, on a netlist written
from ``build/flow12/4_cts.odb`` (MD5 ``45f9cfae4c1e3424f06df5f5a673fce5``).
The tree netlist has no SPEF yet, so it was timed twice, with pin capacitance
alone and with the wires that the flow estimates from placement
(``estimate_parasitics -placement`` with the platform's layer RC). Every
workload printed BENCH PASS on both netlists.

.. code-block:: text

   make power-synth check-power-window POWER_BUILD=build/h_power/synth12 \
       POWER_NETLIST=build/flow12/1_synth.v POWER_THREADS=3
   make power-final NETLIST_FLOW=build/flow12 NETCHECK_BUILD=build/h_power/netcheck \
       NETCHECK_THREADS=3 NETLIST=build/h_power/netcheck/4_cts.v \
       SPEF=build/h_power/netcheck/4_cts_placement.spef

The pin-only figures of the tree netlist come from the same ``power-final``
without ``SPEF``, run before the placement wires were added.

Measurement window
~~~~~~~~~~~~~~~~~~

The full and partial loads are now measured from segment lock to the end of the
run. The harness opens the SAIF when the bench's model raises ``SEG_LOCK``, and
``saif_scope.tcl`` takes the time before it out of the duration and out of
every net's T0. The ``lock`` pin could not be used, because it rises with field
alignment at 413.2 us, 211 cycles before the runs end, while segment lock comes
at 240.26 us (both seen in the RTL). The model's lock follows the chip's by 39
cycles, which is 0.2% of the window.

.. code-block:: text

   POWER WINDOW from 240583115 ps, 20924 of 49791 clk cycles from SEG_LOCK
   POWER WINDOW from 0 ps, 49791 of 49791 clk cycles

Every run is 49,791 cycles long. Idle measured from lock fails
(``SEG_LOCK never rose``), and so does a window without a cycle in it
(``make check-power-window``).

Results
~~~~~~~

The "whole run" columns come from the same harness builds run without
``+from_lock`` (by hand, not a make target), with the idle SAIF shared. Power
is standard-cell power at the typical corner.

.. list-table::
   :header-rows: 1

   * - netlist, wires
     - window
     - full (mW)
     - partial (mW)
     - idle (mW)
     - partial / full
     - idle / full
   * - 18 lanes, synthesized, pins only
     - whole run
     - 22.4
     - 
     - 
     - 0.443
     - 0.035
   * - 18 lanes, routed, SPEF
     - whole run
     - 44.99
     - 21.49
     - 3.02
     - 0.478
     - 0.067
   * - 12 lanes, synthesized, pins only
     - whole run
     - 19.38
     - 10.10
     - 0.758
     - 0.521
     - 0.039
   * - 12 lanes, synthesized, pins only
     - from lock
     - 45.54
     - 23.18
     - 0.758
     - 0.509
     - 0.017
   * - 12 lanes, clock tree, pins only
     - whole run
     - 30.62
     - 16.44
     - 2.085
     - 0.537
     - 0.068
   * - 12 lanes, clock tree, pins only
     - from lock
     - 68.10
     - 35.34
     - 2.085
     - 0.519
     - 0.031
   * - 12 lanes, clock tree, estimated wires
     - whole run
     - 35.77
     - 19.68
     - 2.609
     - 0.550
     - 0.073
   * - 12 lanes, clock tree, estimated wires
     - from lock
     - 79.61
     - 42.30
     - 2.609
     - 0.531
     - 0.033

All pins of the synthesized netlist were annotated (237,778). On the tree
netlist 281,027 of 281,091 pins were (99.98%). The 64 others are the pins of
the bond pads, which have no simulation model. The estimated wires leave out
61 drivers: the chip's ports, ten tie cells and ten gates in the input
buffer. The idle enable rule holds on the tree netlist's idle
activity, and 9,877 of 9,932 flops (99.4%) sit behind a clock gate in the
tree database.

The window moves the ratio by less than two points, not by the amount that
the plan expected. Both loads spend the 58% of the run before lock at the
same power, but that power is only about 0.4 mW on the synthesized netlist,
close to idle, so it weighs little against the locked part.

Where partial load spends its power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/power_groups.tcl`` sums the instance power of each workload by
hierarchy group (``DEPTH=3``). On the tree netlist with estimated wires, from
lock:

.. list-table::
   :header-rows: 1

   * - group
     - full (mW)
     - partial (mW)
   * - FFE lanes 2 and 3
     - 7.51
     - 7.12
   * - FFE lanes 0, 1, 4 and 5
     - 14.30
     - 1.52
   * - DFE lanes 0 to 5
     - 13.06
     - 13.08
   * - DFE lanes 6 to 11
     - 13.29
     - 1.40
   * - clock tree buffers below the root
     - 24.25
     - 12.62
   * - other top-level cells (tree root, hold buffers)
     - 1.90
     - 1.48
   * - shared units (sequencer, combiner, sync profiler, buffers)
     - 5.29
     - 5.08

An FFE lane costs about 3.7 mW and a DFE lane about 2.2 mW when it runs. A
disabled lane still draws 0.2 to 0.3 mW, and FFE lanes 0 and 1 about 0.5 mW,
because their history segments shift for lanes 2 and 3. The clock tree and
the other top-level cells take a third of full-load power, but they split
between the loads much as the lanes that they drive do. Without them the ratio
would be 52.7%, so the tree adds about half a point.

Partial/full is 53.1% after the tree with estimated wires, against 57% for the
margin to routing, so neither the partial-load setting nor the gating was
changed.

Not checked
~~~~~~~~~~~

* The routed 12-lane netlist does not exist yet, so ``make power-final`` on it
  (the exit figure) has not run. From the 18-lane runs, routing added about
  3.5 points to the synthesized ratio.
* The tree database may be rebuilt with the balanced tree. The figures above
  belong to the database named by its MD5.
* A net that is high when the SAIF opens counts one transition more, as a net
  high at time 0 did before.
* SRAM power is the macros' Liberty figure and is left out of the ratios.

Routed at twelve lanes
----------------------

``make power-final`` ran on the routed netlist of run ``flow12b`` with its
SPEF (trees built from the gates up, the ECO sequence on each corner's
extraction), with full and partial load measured from segment lock to the end
of each run and idle over its whole run. Every pin but the 64 of the bond pads
was annotated.

.. code-block:: text

   full_load      standard_cell_mw 63.6070 total_mw 64.3496 annotated_pins 0.9998 (284675 of 284739)
   partial_load   standard_cell_mw 33.7469 total_mw 34.4961 annotated_pins 0.9998 (284675 of 284739)
   idle           standard_cell_mw 2.5930 total_mw 2.8600 annotated_pins 0.9998 (284675 of 284739)
   ratio idle           0.041 limit 0.15 PASS
   ratio partial_load   0.531 limit 0.60 PASS
   PASS gating_share 0.995 (10666 of 10721 flops), target 0.90

Partial/full came out at 53.1%, the same as the estimate after the first
12-lane tree (53.1% with estimated wires), so routing did not add the 3.5
points that it added at 18 lanes. The idle enable rule is met, and the
full-load activity fails it as it must. SRAM power is the macros' Liberty
figure and is left out of the ratios.

Sign-off power from segment lock
--------------------------------

The sign-off's power check ran the full-load workload over its whole run, and
58% of that run is the lock search, which draws about 5 mW (the energy of
``rel2`` less that of the window below). Run ``rel2`` therefore read
30.21 mW, less than half of the 64.38 mW that ``make power-final`` gives from
lock, and the IR drop was judged at that lower power.
The limit of 1.6% stands for the specification's 2% at 1.25 times full-load
power, so it only holds if the power under it is the full-load draw.

The bench now prints ``FIGURE seg_lock_ns`` in the full and partial loads, on
the same ``clk`` edge where the power harness opens its SAIF with
``+from_lock``, and ``[power]`` in ``signoff/karibib.toml`` names it as
``from_ns``. Both tools print the same instant:

.. code-block:: text

   FIGURE seg_lock_ns 240583.115
   POWER WINDOW from 240583115 ps, 20924 of 49791 clk cycles from SEG_LOCK
   note: activity is counted from 240583 to 414956 ns of the run's 414956

Run ``power_lock`` is ``signoff run --only power,ir`` on a copy of the
release database of ``rel1`` (the files that ``rel2`` checked). Its
``workload_ns`` of 174,372.835 is the run's 414,955.950 ns less the lock time,
so the window runs from lock to the end and nothing else. The bench and
coverage pass as before with the new line (run ``bench_h2``, 17 of 17 bench
items).

.. list-table::
   :header-rows: 1

   * - sign-off figure
     - ``rel2``, whole run
     - ``power_lock``, from lock
   * - ``workload_ns``
     - 414,955.95
     - 174,372.835
   * - ``power_mw``
     - 30.21
     - 64.78
   * - ``macro_power_mw``
     - 0.04
     - 0.25
   * - ``pad_power_mw``
     - 1.88
     - 2.61
   * - power on VDD in the IR report
     - 28.3
     - 62.2
   * - ``ir_drop_pct``, VDD
     - 0.38 (4.60 mV)
     - 0.77 (9.26 mV)
   * - drop on VSS
     - 0.30% (3.55 mV)
     - 0.62% (7.44 mV)

The drop on VDD is still under half of the 1.6% limit. The worst point is the
clock tree buffer ``u_core/clock_tree26512`` at (1793.52, 1560.63) um.

Why the sign-off and power-final still differ
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the same window and corner the totals are close (64.78 against
64.38 mW), but the parts are not. The sign-off has 1.72 mW less in the
standard cells and 2.12 mW more in the pads. We ran ``make power-final`` again
on the same copy (run ``pf_lock``, which gave 63.6402, 0.2522 and 0.4904 mW,
the figures of ``rel1`` to the last digit), and then timed the full-load
activity in scratch sessions, changing one setting at a time from the
sign-off's power session towards ``scripts/power_ratio.tcl``:

.. list-table::
   :header-rows: 1

   * - session (each adds one change to the row above)
     - standard cells (mW)
     - macros (mW)
     - pads (mW)
     - total (mW)
   * - sign-off, run ``power_lock``
     - 61.92
     - 0.25
     - 2.61
     - 64.78
   * - the same session by hand, on ``final.v`` with the flow's ``final.spef``
     - 61.90
     - 0.25
     - 2.61
     - 64.76
   * - activity from the power harness's SAIF instead of the sign-off's count
     - 61.90
     - 0.25
     - 2.61
     - 64.76
   * - the kit's cell Liberty in place of the platform's
     - 63.36
     - 0.25
     - 2.61
     - 66.21
   * - clocks created as ideal clocks
     - 63.64
     - 0.25
     - 2.61
     - 66.50
   * - no load on the outputs and no driving cell on the inputs
       (``power_ratio.tcl`` as it stands)
     - 63.64
     - 0.25
     - 0.49
     - 64.38

The last row equals ``pf_lock`` (64.3829 mW) to the last digit that it prints. What each step shows:

* Activity and annotation agree. The sign-off counts transitions on every net
  of its own simulation of the routed netlist, and the harness writes a SAIF
  from Verilator. Both run without cell delays, so neither counts glitches,
  and the two gave the same power to 3 uW. The sign-off annotated all 287,748
  pins it read, and power-final all but the 64 bond pad pins.
* The parasitics agree. The sign-off's own extraction at the typical corner
  and the flow's ``final.spef`` gave the same power, and so did the database
  and the written netlist to 13 uW.
* The cell Liberty is the largest cause in the core (+1.45 mW, of which
  1.44 mW is switching power). The flow and the sign-off read the platform's
  ``sg13g2_stdcell_typ_1p20V_25C.lib`` (revision 0.1.3), while
  ``power_ratio.tcl`` reads the kit's file of the same name (revision 0.1.4).
  The nominal pin capacitances are equal, but 0.1.4 gives each pin a rise and
  fall capacitance range (2.07 to 2.45 fF on the A pin of ``sg13g2_buf_1``,
  where 0.1.3 gives 2.29 fF at both ends), and the nets then switch more
  charge. We did not trace which end of the range the timer takes.
* Ideal clocks add 0.29 mW of internal power, two thirds of it in the scan
  flops. ``power_ratio.tcl`` creates the clocks without propagating them, so
  every pin of the clock network gets the ideal transition of the clock
  instead of the slew of its tree. The sign-off's power session creates no
  clock at all, and propagated clocks give the same power as that. The case
  analysis on ``test_mode`` and ``scan_en`` changes nothing.
* The pads differ by the board load. The sign-off applies the SDC's 10 pF on
  every output, and ``power_ratio.tcl`` applies none. ``out_clk`` alone then
  switches 1.17 mW, which is 0.5 x 10 pF x (3.3 V)\ :sup:`2` x 21.5 million
  transitions a second, and the eight ``out_symbol`` pads about 0.15 mW
  each. This power is drawn from IOVDD, so the IR check leaves it out.
* The macros agree at 0.25 mW, and the window edges agree, as above.

We take the sign-off's figure as the die's full-load power, because its pads
carry the board's load and its cells use the Liberty that timing was closed
with. The
ratios do not depend on the choice of Liberty. With the platform's file in the
same sessions, partial/full stays 0.531 and idle/full 0.041 (62.18, 33.02 and
2.57 mW).

Not checked or left open
~~~~~~~~~~~~~~~~~~~~~~~~

* ``power_ratio.tcl`` and ``power_groups.tcl`` still read the kit's cell
  Liberty, a revision apart from the one that the flow and the sign-off use,
  and they still declare ideal clocks. Their absolute figures are therefore
  2.8% above the sign-off's in the standard cells. The ratios are not
  affected, as above, so we left the scripts as they are.
* Glitch power is in neither figure.
* The IR drop is static. No dynamic drop and no current density was judged
  (``ir/VDD.current.csv`` of ``power_lock`` holds the currents).
* The scratch sessions of the table are not a make target. Only
  ``power_lock`` and ``pf_lock`` can be repeated from the repository.

Partial load with every FFE lane
--------------------------------

The requirements' partial load is a clean single path with six feedback
lanes, and it names no feedforward lane to switch off. The bench's
``partial_load`` wrote ``FFE_LANES`` = 0x000C as well as ``DFE_LANES_LO`` =
0x003F, so every figure above ran with four of the six FFE lanes gated. The
workload now leaves ``FFE_LANES`` at its reset value 0x003F. Twelve lanes join
in the start, which then ends at symbol 16 instead of 12, and the bench passes
with the end check moved to match (run ``partial_bench1``, design and bench
17 of 17).

Run ``partial_synth1`` is ``make power-synth`` on the synthesized netlist of
the release 1.2 RTL (commit c751d4d), with full and partial load measured
from the last join to the end of the run and idle over its whole run:

.. code-block:: text

   full_load      standard_cell_mw 46.2536 macro_mw 0.2566 pad_mw 0.5266 total_mw 47.0369 annotated_pins 1.0000 (243790 of 243790)
   partial_load   standard_cell_mw 34.4260 macro_mw 0.2551 pad_mw 0.5262 total_mw 35.2072 annotated_pins 1.0000 (243790 of 243790)
   idle           standard_cell_mw 1.3385 macro_mw 0.0066 pad_mw 0.2937 total_mw 1.6388 annotated_pins 1.0000 (243790 of 243790)
   ratio idle           0.029 limit 0.15 PASS
   ratio partial_load   0.744 limit 0.60 FAIL

``scripts/power_groups.tcl`` (``DEPTH=3``) on the same activity shows where
the power goes:

.. list-table::
   :header-rows: 1

   * - group
     - full (mW)
     - partial (mW)
   * - FFE lanes 0 to 5
     - 19.41
     - 18.25
   * - DFE lanes 0 to 5
     - 11.35
     - 11.18
   * - DFE lanes 6 to 11
     - 11.16
     - 0.77
   * - shared units
     - 4.33
     - 4.23

The six FFE lanes draw 42% of full load and stay on in partial load. The six
DFE lanes that partial load gates draw only 24%, so no lane gating brings
the ratio under 60%. The review's estimate for this case was 62 to 76%
(design review row R4).

.. list-table::
   :header-rows: 1

   * - partial-load lanes
     - partial / full
     - run
   * - FFE lanes 2 and 3, DFE lanes 0 to 5
     - 53.1% (routed, from segment lock)
     - ``rel12``
   * - every FFE lane, DFE lanes 0 to 5
     - 74.4% (synthesized, from the last join, an estimate)
     - ``partial_synth1``

The miss stands in ``signoff/pending``. Not run: the workload on the routed
netlist with its SPEF (``make power-final``), and the mutants with the new
workload. The synthesized netlist has no clock tree, whose power split
between the loads much as the lanes that it drives did on the 12-lane tree.
