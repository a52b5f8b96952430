Soft start
==========

The soft start is a functional change to the frozen release 1.1 RTL, made
as an ECO: ``eco/softstart/rtl.patch`` adds the module ``lane_join`` and
rewires the lanes in ``equalizer``, and ``eco/softstart/tb.patch`` brings the
release 1.2 model and three new bench runs. ``make softstart-src`` applies
both to a copy, exactly or not at all. The behaviour is in the Karibib-EQ
specification, section *Soft start*.

Bench
-----

Run ``softstart_bench`` (``make softstart-bench``, the sign-off's lock,
design and bench checks on ``signoff/karibib_softstart.toml``) passes every
one of its 15 runs on the patched RTL, bit for bit against the release 1.2
model:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   OPEN  design       13 of 14 items passed, 2 s
           fail bench/runs: 15 runs (at most 12) [open: tool: the design check holds a bench to twelve runs, ...]
   PASS  bench        20 of 20 items passed, 72 s
   figures: bench_seg_lock_ns=2.4058e+05 bench_join_done_ns=2.4291e+05 bench_throughput_msps=10.909

The design check allows twelve runs, which release 1.1 already uses. An
``[[extra_bench]]`` entry is counted by coverage and mutants but not run by
the bench check (seen in a trial run of the same configuration), so the
three new runs stay in the bench and the item is listed as a tool row in
``signoff/pending``.

* ``enable_writes``: a write during the start drops FFE lane 4 at slot 8;
  later, after adapting, the enables go down to the partial-load set and
  back to all ones, and the lanes join three a slot in the specified order.
* ``join_relock``: partial load, FFE all ones taken at the last slot before a
  loss of lock, and a relock that starts with LMS running on held histories.
* ``start_stops``: a soft reset and a BIST start, each inside a start, each
  followed by a lane enable write as the first access.

The release 1.1 bench also passes unchanged on the patched RTL. A run that
starts from a reset, a soft reset or the end of BIST finds zero histories and
no valid centre entry before symbol 32, and the last group joins at symbol
24, so the outputs equal release 1.1's. Only a relock on held histories or
lanes enabled during a run show the soft start at the pads, and the new runs
are written for those cases. The convergence check (error energy of the last
832 symbols at most 9/8 of the release 1.1 model's on the same stream)
read 1.000 in the 11 runs that start from zero histories, 1.001 in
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
