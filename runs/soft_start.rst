Soft start
==========

The soft start is a functional change to the frozen release 1.1 RTL, made
as an ECO: ``eco/softstart/rtl.patch`` adds the module ``lane_join`` and
rewires the lanes in ``equalizer``, and ``eco/softstart/tb.patch`` brings the
release 1.2 model and three new bench tests. ``make softstart-src`` applies
both to a copy, exactly or not at all. The behaviour is in the Karibib-EQ
specification, section *Soft start*.

Bench
-----

Run ``softstart_bench`` (``make softstart-bench``, the sign-off's lock,
design and bench checks on ``signoff/karibib_softstart.toml``) passed every
one of its 15 runs on the patched RTL, bit for bit against the release 1.2
model, but the design check failed:

.. code-block:: text

   OPEN  design       13 of 14 items passed, 2 s
           fail bench/runs: 15 runs (at most 12) [open: tool: the design check holds a bench to twelve runs, ...]
   PASS  bench        20 of 20 items passed, 72 s

The twelve-run limit is a stated rule of the design check, not a fault of
it, and the design check passed at release 1.1, so the tool row was
withdrawn. An ``[[extra_bench]]`` entry is not run at a release. The patched
bench now takes a comma-separated list of tests in one run: each part runs
its own plan, streams and end checks, and the next part starts from an
``rst_n`` pulse with the counters that those checks read cleared. The three
new tests share one run with ``spi``, whose register map soft-resets the
datapath on its own and so must be the last part. Every part gave the same
joins and convergence figures as when run alone. Run ``softstart_bench2``
(same target):

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 68 s
           note: the runs took 45 s in all; over 40 s makes gatesim and mutants slow
   figures: bench_seg_lock_ns=2.4058e+05 bench_join_done_ns=2.4291e+05 bench_throughput_msps=10.909

The parts were seen to fail on bad inputs in scratch runs of the bench: an
unknown part (``enable_writes,bogus,spi``) stops the run, and with the
clearing of the lock-loss count taken out, ``join_relock,join_relock`` fails
its second part's check (the same run passes with it).

* ``enable_writes``: a write during the start drops FFE lane 4 at slot 8;
  later, after adapting, the enables go down to the partial-load set and
  back to all ones, and the lanes join three a slot in the specified order.
* ``join_relock``: partial load, FFE all ones taken at the last slot before a
  loss of lock, and a relock that starts with LMS running on held histories.
* ``start_stops``: a soft reset and a BIST start, each inside a start, each
  followed by a lane enable write as the first access.
* ``spi``: the release 1.1 register map run, now after an ``rst_n`` pulse
  from a running datapath.

The release 1.1 bench also passes unchanged on the patched RTL. A run that
starts from a reset, a soft reset or the end of BIST finds zero histories and
no valid centre entry before symbol 32, and the last group joins at symbol
24, so the outputs equal release 1.1's. Only a relock on held histories or
lanes enabled during a run show the soft start at the pads, and the new runs
are written for those cases. The convergence check (error energy of the last
832 symbols at most 9/8 of the release 1.1 model's on the same stream)
read 1.000 in the runs and parts that start from zero histories, 1.001 in
``enable_writes`` and 0.694 in ``join_relock``.

Each new check was seen to fail once: the release 1.1 RTL against the
release 1.2 model (``enable_writes`` and ``join_relock`` mismatch), FFE lanes
1 and 4 swapped in the join order (``join_relock``), histories that always
shift (``enable_writes``, ``join_relock``), two lanes a slot (the end-of-start
check of ``full_load`` and ``partial_load``), S = 400 (convergence ratio 2.02
in ``join_relock``), and a write moved onto a slot (the ambiguity check).
These were runs of modified copies in a scratch folder, not make targets.

Synthesis
---------

A synthesis of release 1.1 from a second folder reproduces its netlist
module for module. A synthesis of the patched copy changes ``eq_seq``,
``reloc_ctrl``, ``outbuf`` and ``sync_prof`` as well, 800 to 3,200 cells
each, although their RTL is unchanged: Yosys numbers internal names across
the whole design and ABC's mapping follows the numbers. The soft-start
netlist therefore takes every unchanged module from release 1.1 and only
``equalizer`` and ``lane_join`` from the new synthesis (``merge_netlist.tcl``,
stage ``8_0_merge``). Against release 1.1 it adds 1,075 cells after ABC's
buffers are taken out, 89 of them flops and 8 clock gates, and rewires 1,125
input pins of kept cells (the 18 lanes, the combiner's sum inputs and the
sequencer's history enables). 720 of the new cells are the sum masks.

First ECO run on the release 1.1 database (``eco1``)
-----------------------------------------------------

Run ``eco1`` (``make -o final -o synth softstart-final`` at 8 threads on the
database of ``rel12``, 21:20 to 22:59 UTC) took the merged netlist into the
final database of release 1.1 and through the flow's setup, hold and antenna
rounds:

.. code-block:: text

   eco: 1075 cells added, 0 removed, 1125 pins of kept cells rewired
   eco: 54 buffers without loads swept
   eco: 300 decap cells released for wide new cells
   eco: new cells legalized, largest move 920.5 um
   eco: scan chains of 2703 2703 2702 2702 flops
   eco: decap removed 10.6 pF
   [INFO DRT-0199]   Number of violations = 0.
   eco: extracted, worst setup slack -0.6586 ns, 5 endpoints under 0
   eco: legalized, worst setup slack 0.1249 ns, 0 endpoints under 0
   eco: repaired, worst hold slack at fast_1p32V_m40C 0.0603 ns

The new flops found no free sites beside the lanes of the centre and the east
band, so each wide new cell takes the place of a run of abutting decap cells
in one row. ``make check-decap`` passes on the result: 1,379.6 pF in all, and
centre 414.4 pF against its 410.4 pF share.

A sign-off of the ECO layout without DRC, LVS, mutants and the record
(``softstart_eco1``, ``--only``) passed size, placement, grid, crossings,
parasitics, corners, macros, exceptions, sdc, frozen (pins, pin order and
outline), power, antenna, routing and IR (9.65 mV on VDD and 7.46 mV on VSS,
judged from the last join). Its rtl and goals checks had not finished after
35 minutes and the run was stopped, so they have no verdict. It failed on
these, with their causes:

.. code-block:: text

   fail undriven: 8 undriven nets and pins ...: u_core.u_equalizer.u_join.u_active_gate.u_cell.SCE, ...
   fail setup/func/slow_1p08V_125C: -5.4279 ns (at least 0), u_core/u_spi/ffe_lanes[3]$_DFF_PN1_/Q to
       u_core/u_equalizer/u_join/dfe_active[7]$_DFF_PN0_/D; 72 of 23173 endpoints miss
   fail slew/func/typ_1p20V_25C: 1248.8 ps (at most 150), u_core/u_equalizer/u_join/ffe_write[0]$_DFF_P_/CLK
   fail fanout/func/slow_1p08V_125C: 5 pins over; worst eco_setup_clock_branch_128667/X 18 (at most 8)
   fail registers: 87 of 10822 registers' next states differ from the synthesised netlist: u_core.u_equalizer.u_join...
   fail final/test=full_load: fails from seed1, seed3: BENCH FAIL: output entry 1580 ...

The own checks of the ECO layout were tried on the same database. The reset
states pass on the patched RTL and on the netlist (8,394 checks each), and
``make power-final`` with the patched bench and windows from the last join
ran on ``eco1``'s netlist:

.. code-block:: text

   POWER WINDOW from 242908301 ps, 20645 of 49791 clk cycles from the last join
   full_load      standard_cell_mw 64.6179 macro_mw 0.2566 pad_mw 0.4936 total_mw 65.3681
   partial_load   standard_cell_mw 34.0505 macro_mw 0.2545 pad_mw 0.4987 total_mw 34.8037
   idle           standard_cell_mw 2.6491 macro_mw 0.0066 pad_mw 0.2605 total_mw 2.9161
   ratio idle           0.041 limit 0.15 PASS
   ratio partial_load   0.527 limit 0.60 PASS
   PASS gating_share 0.995 (10755 of 10810 flops), target 0.90

Idle enables passed as well. These are figures of a database that is not the
release's, and the scan shift failed on it (below).

* The ECO script left the test enable (``SCE``) of the eight new clock gates
  unconnected: it held back the scan pins of every new cell for stitching,
  where only the flops' pins wait for it. That is the unconstrained-endpoint
  and undriven failure. The 87 registers that equivalence finds different
  are all behind those eight gates, and the gate-level runs fail from random
  starts only, so the undriven pins are the likely cause of both. The scan
  shift of ``make softstart-netchecks`` also failed on all four chains
  ("the marker never came out"). None of these has been run again with the
  fix, so the causes are not confirmed. Fixed: only new flops keep their scan
  pins for stitching.
* Each new clock gate drove its 12 to 18 registers directly, so the clock
  slew and fanout limits failed and the registers' clock arrived late.
  Fixed: the loads of a new gate are shared out behind buffers of at most
  eight loads at their centre.
* Some new flops legalized up to 920 um from their logic, for want of decap
  runs within 300 um. The reach is now 500 um; on placement estimates the
  largest move falls to 87 um, with 16.6 pF of decap released (1,373.7 pF
  left, every region over its share).
* The worst setup path remains after these fixes: from the lane enable
  registers through the priority chain that picks up to three of 18 lanes
  at a slot, -2.99 ns on placement estimates. It was a fault of the RTL
  patch: the chain ran from the SPI enable registers across the die in the
  cycle in which the enables are taken. The patch now takes the active set
  in cycle 2 from the registered requested set of the slot, which gives the
  same lanes at the same symbol, and a joining lane still gets its clock
  from cycle 3, ahead of its first regressor load in cycle 4. The bench
  passes all 15 runs again, bit for bit, on the changed patch.

Run ``eco3`` starts again from synthesis with the changed patch and both
script fixes. Its netlist stage placed 90 new flops (the patch's cycle-2 load
is one more) and 13 buffers under the new clock gates, released 16.8 pF of
decap and moved no new cell more than 54 um in legalization. On placement
estimates, before routing and before the setup round, worst setup is
-1.82 ns (-2.99 ns in the same place of ``eco1`` before the patch change).
It was stopped by the end of a session after its netlist stage, and its
later stages ran in the next session from the saved netlist database (each
stage is skipped when its inputs' content is unchanged).

Its setup round read -0.815 ns on the extracted wires (a new clock gate's
test enable) and +0.154 ns after sizing; its hold round read -0.971 ns at
slow before repair and +0.156 / +0.060 ns after. The sign-off's timing,
frozen and electrical checks on its final database (``softstart_eco3_timing``,
``--only``) passed frozen, parasitics and corners and failed the rest:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -6.1713 ns (at least 0), u_core/u_equalizer/u_join/ffe_requested[2]$_DFF_P_/Q
       to u_core/u_equalizer/u_join/dfe_active[11]$_DFF_PN0_/D; 76 of 23183 endpoints miss
   fail hold/func/slow_1p08V_125C: -0.3253 ns (at least 0), u_core/u_equalizer/g_dfe[2].u_lane/accumulator[1]$_DFF_P_/Q
       to u_core/u_equalizer/u_join/dfe_mask[5]$_DFF_PN0_/SCD; 11 of 22987 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.067843 ns (at least 0), u_core/u_clk_rst/u_dp_reset/stage2$_DFF_PN0_/Q
       to u_core/u_equalizer/g_dfe[2].u_lane/g_tap[7].value[9]$_DFF_PN0_/RESET_B; 6 of 6702 endpoints miss
   fail slew/func/typ_1p20V_25C: 679.22 ps (at most 150), u_core/u_equalizer/u_join/phase[1]$_DFF_PN0_/CLK; 43 of 10811 pins over
   fail fanout/shift/slow_1p08V_125C: 36 pins over; worst scan_enable_buffer_0_488/X 30 (at most 8)
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_core/u_equalizer/u_join/ffe_requested[2]$_DFF_P_/Q 314.9 fF

The worst setup path holds seven delay cells of the hold round (about 5 ns at
slow), and one of them stands 400 um from its loads, which puts 315 fF on
the launching register. The hold round added them because the new
registers' clocks arrived between 2.6 and 4.0 ns (the lanes' registers
about 3.1 ns): each new clock gate drove registers that had been placed
beside their lanes across the die, through buffers on nets up to a
millimetre long, and two gates had joined the tree at a net 0.6 ns earlier
than the others. The same spread gives the clock slew and, with the scan
inputs stitched from lane registers, the hold misses at ``SCD``. The new
registers' reset and scan-enable pins had joined the nearest nets of the
kept trees one by one, which filled daisy-chained reset leaves and
scan-enable buffers (fanout 30 on one).

The netlist stage was changed for ``eco4``:

* the registers behind one new clock gate are placed at their group's
  centre, gate included, so each gate's clock nets stay short;
* a new clock gate joins the tree at the net whose arrival on placement
  estimates, plus 0.3 ns for the gate (0.5 ns with a buffer below it), best
  matches the median register clock arrival, the nearest of those within
  0.15 ns, among nets with room under the fanout limit;
* the new registers' reset and scan-enable pins get buffer trees of their
  own (at most eight loads a buffer), whose top buffer joins the kept tree
  where it has room.

Run ``eco4`` (02:00 to 03:05 UTC) placed the new registers in groups and
joined the eight new gates at nets of 3.30 to 3.59 ns on placement estimates
(median register arrival 3.94 ns on the same estimates). The flow's rounds
read -0.155 ns of setup on the extracted wires, +0.167 ns after sizing, and
-0.128 ns of hold at slow before repair (eco3: -0.971 ns). A full sign-off
run (``softstart_eco4``, started 03:10 UTC) gave:

.. code-block:: text

   FAIL  structure    fail loop: 2 combinational loops not listed under [[allow]] what = "loop": (eco_reset_tree_7), (eco_scan_enable_tree_22)
   FAIL  equiv        fail registers: 90 of 10823 registers' next states differ from the synthesised netlist
   ERROR power        error run: the bench does not build: ... Wire inputs its own output, creating circular logic
   FAIL  slack        fail setup/func/slow_1p08V_125C: -3.7069 ns (at least 0), u_core/u_equalizer/u_join/ffe_requested[1]$_DFF_P_/Q
                          to u_core/u_equalizer/u_join/dfe_active[8]$_DFF_PN0_/D; 84 of 23183 endpoints miss
                      fail hold/func/slow_1p08V_125C: -0.82212 ns ... to u_core/u_equalizer/u_join/ffe_write[3]$_DFF_P_/SCD
                      fail recovery/func/slow_1p08V_125C: -0.37012 ns ... to .../g_tap[7].value[14]$_DFF_PN0_/RESET_B
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 780.18 ps (at most 150), u_core/u_equalizer/u_join/ffe_write[4]$_DFF_P_/CLK
   PASS  electrical, frozen, placement, antenna, grid, crossings, macros, sdc, exceptions, corners, parasitics, bench, design, size

Two faults of the netlist stage and one of the extraction that the flow's
rounds read:

* The top buffer of each new reset and scan-enable tree was moved, like any
  new load, onto the nearest net of the root's buffer tree with room, and
  the new trees hang below that root too, so it joined its own tree: a loop
  on the reset and on the scan enable. That is the structure, equivalence,
  power, IR and gate-level failure, the 90 unconstrained scan enables and
  the recovery miss. Fixed: nets driven by new cells are not candidates.
* The release database keeps the module hierarchy of synthesis, and the new
  cells were left in the top module under names such as
  ``u_core/u_equalizer/u_join/_0635_``. The timer looks such a name up
  through module instances, and the release has no ``u_join``, so reading
  back the extraction gave more than 2,000 warnings (``STA-1648`` instance
  pin not found, ``STA-1650`` net not found) and every new net was timed
  without wires in the flow's setup and hold rounds: the ``ffe_requested``
  register's 275 fF and its 1.6 ns were not seen, so nothing repaired them.
  With the new cells put into module instances made for their paths, the
  same extraction reads with no warning and shows the path at -3.38 ns,
  as the sign-off does (-3.71 ns). Fixed in the netlist stage.
* A new gate with at most eight registers drove them itself, and one gave
  780 ps of clock slew. Every new gate now drives its registers through
  buffers, and joins the tree 0.5 ns ahead of the median register arrival.

The rest of ``softstart_eco4`` ran to the end (03:10 to 04:42 UTC): drc
(3 of 3), lvs (23 of 23), routing, macros, coverage and goals (3 of 3) pass
on the ECO layout; rtl fails with the loops above; the record item errs,
since the run was not made with ``--record``.

Run ``eco5`` (03:24 to 04:43 UTC, 8 threads) has the three fixes. The
extraction now reads back with no warning, and the flow's setup round saw
the join choice: -3.398 ns extracted, -0.855 ns after sizing and
buffering. Hold read -0.220 ns at slow before repair and +0.132 ns after.
A sign-off of its database without the long checks (``softstart_eco5``,
``--only``: no bench, coverage, mutants, rtl, crossings, macros, routing,
drc, lvs, goals or record) passed 18 checks, structure, equivalence,
gate-level runs (24 of 24), power, IR, electrical, constrained and frozen
among them, and failed two:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 91 s
   PASS  power        5 of 5 items passed, 383 s
           note: activity is counted from 242908 to 414956 ns of the run's 414956
   PASS  gatesim      24 of 24 items passed, 436 s
   PASS  ir           2 of 2 items passed, 576 s
   FAIL  slack        56 of 60 items passed, 162 s
           fail setup/func/slow_1p08V_125C: -2.2896 ns (at least 0), u_core/u_equalizer/u_join/ffe_requested[0]$_DFF_P_/Q
               to u_core/u_equalizer/u_join/dfe_active[8]$_DFF_PN0_/D; 59 of 23183 endpoints miss, by 34.69 ns in all
           fail recovery/func/slow_1p08V_125C: -0.33098 ns (at least 0), u_core/u_clk_rst/u_dp_reset/stage2$_DFF_PN0_/Q
               to u_core/u_equalizer/g_dfe[7].u_lane/g_tap[7].value[14]$_DFF_PN0_/RESET_B; 16 of 6702 endpoints miss
   FAIL  clocks       18 of 21 items passed, 320 s
           fail slew/func/typ_1p20V_25C: 201.34 ps (at most 150), u_core/u_equalizer/u_join/dfe_write[4]$_DFF_P_/CLK; 15 of 10811 pins over

Figures of ``softstart_eco5``: 1,367 cells added, 54 removed, 86 resized,
power 65.88 mW from the last join (242,908 ns), IR drop 9.85 mV (0.82%),
hold +0.057 ns (fast), setup -2.290 ns (slow). The scan shift passes
through all four chains on its netlist (2,703, 2,703, 2,703 and 2,702
flops) and fails its two bad cases, as it must.

What is left, and why:

* Setup: the join choice (up to three of 18 requested lanes, in the
  specified order) is about 25 gate levels from the registered requested
  set to the active set, and its cells spread over the lanes' part of the
  die, so nets of 60 to 270 fF add up. One setup round of sizing and
  buffering gains 2.5 ns and leaves -0.86 ns on the flow's extraction and
  -2.29 ns at the sign-off's. The next step is in the RTL patch: split the
  choice over two cycles of the slot symbol (the join has cycles to spare
  before the first regressor load), and check the bench bit for bit again.
* Recovery: the setup round's repair buffered the datapath reset's root
  with two ``sg13g2_buf_1`` cells (137 and 144 fF, 0.87 ns of slew), ahead
  of the release's buffer chain to the lanes. The new reset tree's top
  buffer should join a leaf of the kept tree rather than its root.
* Clock slew: 15 new registers' clock pins at 150 to 201 ps at typical,
  behind the gate buffers and the setup round's far-sink branches.

``runs/softstart_eco5.png`` is the flow's final picture of ``eco5``
(``flow/scripts/image.tcl``), made smaller with
``convert -resize 640x640 -colors 96``.

The reset-state check on the patched RTL (``make check-reset-states`` with
the soft-start files) stopped in Icarus: the patch's ``lane_join`` used the
wire ``slot`` before its declaration, which Verilator accepts. The
declaration moved up in the patch (logic unchanged), the soft-start bench
passes again (lock, design, bench), and the check then passes on the RTL
and on ``eco5``'s netlist (8,394 checks each). ``eco5`` itself was built
from the patch before that move.

The mutant check of the patched RTL (``softstart_mutants``, ``--only``
lock, design, bench, coverage and mutants) passed coverage and caught 23 of
30 drawn mutants, as release 1.1 did; the control-logic draw passed. The
survivors are of the classes listed for release 1.1: extra clock enables
that load nothing read (``lane_busy`` stuck at 1, ``centre_write`` stuck at
0 in the DFE clock enable, the gates forced open in reset, the input
buffer's macro clock enable), a Booth digit that cancels, and two output
FIFO crossing mutants. They stand in ``signoff/pending``.
