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
The run was still routing when this record was written, so its extracted
timing and sign-off are not known.
