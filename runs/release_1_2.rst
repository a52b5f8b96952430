Release 1.2 layout
==================

Release 1.2 was first built as an ECO on the release 1.1 database (run record
*Soft start*). Five faults of the release 1.2 RTL then showed at the pads
(design review rows F1 to F5), and their mends touch the relocation
controller, the sequencer, the profiler and the reset of the ``in_clk`` side.
The ECO layout still missed setup in the join choice, reset recovery and
clock slew (run ``softstart_eco5``), and the release 1.1 database was no
longer at hand, so a second ECO on top of it would first have needed release
1.1 rebuilt. We build release 1.2 as a new layout from its RTL instead, with
the flow of release 1.1 unchanged. The soft-start patch now stands in
``rtl/`` and ``tb/``, and the ECO's scripts stay in ``eco/softstart/``,
outside the build, runnable at commit 80b5397.

Trial layout of the soft start
------------------------------

Run ``r13pre`` took the soft-start RTL alone (commit c751d4d, 8 threads)
through the flow to the hold round, to see whether the join choice that
missed setup by 2.29 ns in the ECO closes in a layout of its own. It does:

.. list-table::
   :header-rows: 1

   * - stage
     - clk setup WNS (ns)
     - clk hold WNS (ns)
     - note
   * - placement (estimated wires)
     - -0.489
     - 
     - ideal clocks
   * - clock trees
     - +0.156
     - +0.088 slow, +0.049 fast
     - 
   * - routing
     - 
     - 
     - 0 DRC violations after the third round
   * - setup round, extracted
     - -1.233 (21 endpoints)
     - 
     - +0.102 after sizing
   * - resize round, extracted
     - -0.025 (2 endpoints)
     - 
     - +0.079 after sizing
   * - hold round (func)
     - 
     - -0.079 slow, -0.100 fast
     - +0.174 slow, +0.060 fast after repair

The run was stopped in the hold round once the mended RTL was ready, so it
has no final database.

Bench of the mended RTL
-----------------------

Each mend came with a bench part written from the specification by another
hand than the mend, and each part failed on the RTL before its mend. The
merged RTL took four bench runs (``signoff run --only lock,design,bench``):

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - runs passed
     - what failed, and the fix that followed
   * - ``bench_m1``
     - ec6d750 + b57130b (two of three branches)
     - 7 of 12
     - the parts of faults F2 and F3, whose mends were not merged yet, and
       ``move_relock`` (``out_valid 0, model 1 (entry 9365, D 870)``): the
       bench drew ``in_clk`` as 11 times the 8.333 ns period rounded to 1 ps,
       which ran faster than ``clk`` / 11, outside the specified rate; it now
       counts ``in_clk`` in ``clk`` edges
   * - ``bench_m2``
     - 825ed94
     - 10 of 12
     - ``loss_wait``: its request met the end of its field's profile, whose
       move setting the model cannot tell (``relocation request while a
       profile may finish``); ``pre_echo_kept_auto``: STATUS read DONE and
       REFUSED, since a flagged profile during the move is an automatic
       request that is refused, and the check now leaves REFUSED out
   * - ``bench_m3``
     - f189b99
     - 10 of 12
     - ``loss_wait`` again (the profile window ends at W + 1,650, so the
       request and the loss moved later); ``pre_echo_kept_auto``: 43 of 832
       decisions of the checked segment differed from the pre-echo's
       symbols, with the error energy of the last 832 symbols at 20: the
       part's own step of the pre-echo to 0.6 came 2,168 entries before the
       checked segment, and now comes once the move is kept
   * - ``bench_m4``
     - 6bd816e
     - 12 of 12
     - lock, design and bench pass; the runs take 105 s in all, against 45 s
       before the new parts

A move onto the pre-echo is kept one segment after it comes in
``pre_echo_kept`` (move at entry 11070, DONE at 11999, D 1,016), and every
decision of the last segment equals the pre-echo's symbols.

Layout of the mended RTL
------------------------

Run ``r13`` took commit f189b99 (the RTL of every later commit of this
record) from an empty build folder through the flow at 8 threads.
