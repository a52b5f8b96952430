Bench and mutants
=================

The first bench run against the RTL failed ten of eleven runs. The bench's
model had the window-maximum tracker, which the RTL no longer had, and one
register reset value differed. With the bench brought to the revised
specification, one run still failed:

.. code-block:: text

   fail run/test=relocation: BENCH FAIL: out_valid 1, model 0 (entry 11775, D 1000)

The restore moved back only after the error of the last watch segment had been
squared and compared, so the move fell two symbols later than the
specification said, and how much later depended on cycles, not entries. The
restore now arms on the read index at the segment end and acts on the fourth
symbol after it, which the specification and the model now state.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 47 s
   figures: bench_throughput_msps=10.909

The same runs pass on the synthesized netlist (the power runs below use it).

Mutants (``signoff run --only mutants``, 505 s on 8 cores):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 505 s
         fail all: 53.333 % (at least 85), 16 of 30 caught (0 others proved equivalent)

The control-logic draw passed, the draw over all modules did not. The
survivors fall in coefficient saturation (never reached by the runs),
coefficient-bus access, clock-gate enables whose change the runs do not see,
the ``in_clk`` test mux, the output FIFO read address and the BIST pass
capture. Each needs a directed run, and the miss stands in
``signoff/pending``.

Second round of tests
---------------------

The survivors were worked one at a time from the RTL, to find what each changes
at the pads. The bench now compares every output entry in full, including the
symbol and flags of entries with ``out_valid`` low, reads the profile macro at
all 16 positions of a correlator pass, adapts with LMS on before a restore (so
the restored set differs from the centre-tap setting), checks test mode with
``rst_n`` low, reads ``BIST_RESULT`` in mid-run, and has a twelfth run,
``+test=saturation``, in which coefficients and the soft value reach their
limits. Each new check was seen to fail on the mutant it aims at. The figures
below come from ``signoff run --only lock,design,bench,coverage,mutants`` on
commit d445a60.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 86 s (beside coverage)
   PASS  coverage     3 of 3 items passed, 90 s
   OPEN  mutants      1 of 2 items passed, 630 s
         all: 21 of 30 caught (70%, bar 85%); control: 17 of 20 (85%, bar 70%)

Coverage stands at 99.46% of lines and 99.12% of branches. The runs take 30.7 s
together. Of the nine survivors, six change no pad in any cycle: two Booth
digits whose error the correction bit cancels exactly, three clock enables whose
extra or missing edges load nothing that an output uses, and a centre-tap write
that always falls in a cycle where the lanes are already clocked. Two in the
output FIFO need a fill level that an ``in_clk`` within the specification never
gives (the fill is 6 at every pop at 11 and 11.15 cycles per symbol). The last,
the slicer reference at start-up, shows only as which entry is served first
after lock, which the bench has not pinned down yet. These stand in
``signoff/pending``.

The bench as it stood had these limits:

* No run brings D below 600.
* The workload runs stop at 4,460 entries to stay under 50,000 cycles.
* The lines not reached are the 313-segment wrap of the segment counter, a
  read index found past the move target after a lost lock, unused state codes
  of the relocation controller and a BIST compare failure, which a fault-free
  macro model never gives.

Third look at the survivors
---------------------------

After the first served entry was specified and tested (22 of 30 caught, run
``karibib``), each of the eight survivors was traced again from the RTL, with
a probe copy of the bench that recorded the lanes' state at every centre-tap
write and at lock loss, and the output FIFO fill at every pop. The probe was
kept outside ``tb/``. No new check came of it, for two reasons.

* The bench may not reach inside the design (the sign-off's design check
  fails a bench that names a signal below ``dut``), and the mutant and
  gate-level runs use flat netlists in which the RTL's nets do not exist. The
  clock-gate enables can only be judged through the pads.
* At the pads, no run within the specification can show any of them.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no run shows it
   * - 16, ``booth_recoder.v:20``
     - a zero Booth digit marked negative
     - the all-ones row and the correction bit sum to zero, and an
       exhaustive check over every multiplier gave equal products
   * - 17, ``booth_multiplier.v:39``
     - one bit of the doubled row in a feedback lane's gradient
     - that row needs a regressor with bits 1:0 at 10, and a feedback
       regressor only ever holds an odd slicer level or zero
   * - 1, ``eq_seq.v:504``
     - a centre-tap write no longer opens the feedback lanes' gate
     - every one of the 8 centre-tap writes in the 12 runs came with a symbol
       in flight, so the lanes were clocked anyway
   * - 19, 23, 26
     - extra macro clocks in BIST, no gate forcing in reset, lane clocks
       between symbols
     - Power only. The extra edges load registers that are reset or
       reloaded before use, or macros with ``A_MEN`` low. The sign-off's proof
       that would set them aside did not finish within its time on this
       design, also with ``patience = 16`` (its 20 s CPU limit is fixed)
   * - 21, 25
     - an output FIFO synchronizer stage and a Gray read-pointer bit
     - They show only at a fill of 0 or 1 (25 also at 3, 5 or 7). The fill
       was 6 at every pop in every run, and is so for any ``in_clk`` period of
       at least 11 ``clk`` cycles

The control draw (17 of 20, bar 70%) passes. Its survivors are the 312-to-0
wrap of the segment counter without a field-sync match, which needs about
260,000 entries (70 s of simulation against the 40 s budget of all runs),
and the snap to symbol 800 before field alignment, which feeds nothing that
leaves the chip. The run of the bench alone (out folder ``tb5_final``, 16 min
at ``-j 4``) gave the same scores, and the runs took 41 s together, just over
the sign-off's 40 s budget. The mutant bar stays unmet and listed.

Runs for the revised specification
----------------------------------

With 12 feedback lanes the twelve runs took 23 s together (run
``h_bench_base``), which left room for new cases. The sign-off allows twelve
runs, so ``+test=saturation`` became a second epoch of ``+test=throughput`` (at
11 cycles per symbol, after the throughput window) and its slot went to the new
``+test=pre_echo``. Every new check was first seen to fail, as listed at the
end of this section.

* ``latency`` keeps one epoch at D = 1,000 and then, each after an ``rst_n``
  reset, two tours of four SPI moves. The first goes down by +384, +384 and
  +132 to D = 100 and then takes -384 to 484. The second goes up by -384, -384
  and -82 to D = 1,850 and then takes +384 to 1,466. The pad latency is
  measured from ``in_valid`` gaps at D = 1,000, 100, 484, 1,850 and 1,466, and
  ``READ_DELAY`` is read before every request. The channel has two equal paths
  at a time, the one the equalizer is on and the one it moves to next, so the
  tracker always follows a real path. The moves below D = 600 come one segment
  after their field sync, as specified.
* ``relocation`` now runs its four SPI relocations with LMS on. Three are done
  and the last fails (``CONV_THRESHOLD`` = 0) and restores an adapted set. The
  symbols that may meet a save or the restore copy have invalid centre entries,
  because the copies take cycles, not entries. Around the restore these are two
  stretches of input, because the centre flag follows the FFE history and the
  32 symbols after the move back take it from entries read on the failed path.
  The automatic relocation still runs with LMS off, since its save may fall
  anywhere in about 1,000 entries.
* Lock time. ``full_load`` and ``resets`` (multipath, three starts),
  ``partial_load`` and ``relocation`` (clean) no longer redraw the stimulus
  data before the fourth sync. The model's lock must come by entry
  first sync + 2,499, and the lock pad and ``STATUS`` reads are held to the
  model. ``resets`` and ``relocation`` also read ``STATUS.SEG_LOCK`` 12 entries
  after the fourth sync. The specification asks this of every clean
  acquisition and of 99% of multipath ones, so the multipath streams are single
  acquisitions that must meet it.
* ``pre_echo`` is new. Two profiles flag a pre-echo at -150 and request nothing,
  so ``READ_DELAY`` stays at 1,000. A pre-echo at -100 then moves, fails its
  watch and restores, and the next profile at -100 requests nothing. A profile
  at -90 lifts the block and moves again (D = 1,090).
* ``errors`` now lets the signal return after the lost lock and compares the
  outputs after the new lock. ``in_clk`` runs at 24 ``clk`` cycles for the 400
  entries around the loss, so that the centre-tap write could fall between
  symbols.
* The frame that clears ``SOFT_RESET`` now starts so that its 32nd rising edge
  comes 40 ns after an ``in_clk`` edge. The saturation epoch at 11 cycles per
  symbol showed every output one entry late, because the in_clk side's
  synchronizer released one edge later than the bench assumed. A sweep of that
  offset gave the same failure at 0 and 80 ns and passes at 20, 40 and 60 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - ``h_bench_base`` (before)
     - ``h_bench_final`` (after)
   * - runs
     - 12, all pass
     - 12, all pass
   * - runs together
     - 23 s
     - 35.3 s
   * - longest runs
     - relocation 5.6 s, latency 3.4 s
     - relocation 7.5 s, latency 6.1 s, pre_echo 4.8 s
   * - lines, branches
     - 99.46%, 99.13%
     - 99.47%, 99.14%
   * - mutants, all (bar 26)
     - 23 of 30
     - 23 of 30
   * - mutants, control (bar 14)
     - 17 of 20
     - 16 of 20

The run times are the sign-off's own wall times. Run ``h_bench_final`` ran at
a load average of 19 on 15 cores. Before the last trims of ``latency`` and
``pre_echo`` the runs took 32.5 s together at a lighter load (run ``h_bench``)
and 39.6 s at a heavier one, so the 40 s budget has little room left.

The same four points stay uncovered:

* the 313-segment wrap of the segment counter,
* a read index found past the move target after a lost lock,
* the relocation controller's default state,
* a BIST compare failure.

Where each new check failed first:

.. code-block:: text

   latency, RTL before the revision:  read delay before the next move: register 0x0b reads 0x00e8, expected 0x0064
   pre_echo, RTL before the revision: pre-echo at -150 flagged, no request: register 0x0c reads 0x001f, expected 0x0008 under mask 0x00f8
   full_load, tracker before the revision, seeds 2, 4, 5, 9 and 12 of 12:
                                      BENCH FAIL: no segment lock by the fourth segment sync (entry 2579)
   relocation, save and restore gaps misplaced:
                                      the stimulus reached a case the specification leaves open: restore copy over a symbol whose error may adapt
   throughput, soft reset cleared 0 or 80 ns after an in_clk edge:
                                      out_valid 0, model 1 (entry 1579, D 1000)

Open points:

* With LMS on and valid entries up to the loss of lock, the outputs after the
  new lock differed from the model for 279 entries. The specification does not
  say whether the entry that loses lock is served, nor what the histories and
  the two held errors do across the loss. ``errors`` therefore turns ``ADAPT``
  off before the signal stops and makes the samples read last before the loss
  invalid, so neither question decides an output. The question stays open.
* The mutant bar of the draw over all modules stays unmet at 23 of 30.
* The control draw passes at 16 of 20. Its new survivor, 108
  (``sync_prof.v:268``, the match of the last of the tracker's eight slots),
  needs eight data offsets that each pass in two segments in a row while the
  tracker searches. No run has such a stream yet.

Fourth look at the survivors
----------------------------

After the revision the draw over all modules left the same seven survivors.
Each was traced once more, and two runs aimed at mutant 1. Mutant numbers are
those of run ``h_bench_final``.

.. list-table::
   :header-rows: 1

   * - mutant
     - what it changes
     - why no input within the specification shows it
   * - 1, ``eq_seq.v:516``
     - a centre-tap write no longer opens the feedback lanes' gate
     - The entry that loses lock starts its own symbol one cycle after it
       arrives, and ``seg_lock`` falls three cycles after it, so the centre-tap
       write waits for that symbol and ``lane_busy`` still covers it. A move's
       write follows the read index of a running symbol. ``errors`` with
       ``in_clk`` at 24 cycles per symbol and a new lock did not show it.
   * - 16, ``booth_recoder.v:20``
     - a zero Booth digit marked negative
     - the all-ones row and the correction bit sum to zero for every multiplier
   * - 19, 23, 27
     - extra macro clocks outside BIST, no gate forcing in reset, lane clocks
       between symbols
     - The extra edges load registers that are reset or reloaded before use,
       or macros with ``A_MEN`` low. ``errors`` with idle cycles of 13 per
       symbol did not show 27.
   * - 21, 26
     - an output FIFO synchronizer stage and a Gray read-pointer bit
     - They show only at a fill of 0 or 1 (26 also at 3, 5 or 7). The fill is
       K - 2 = 6 at every pop, because an entry is pushed within 10 ``clk``
       cycles of its capture and popping starts at a fixed count. Every reset
       that a pad can give (``rst_n``, ``SOFT_RESET``, BIST) reaches both clock
       sides at once, so no input resets one side alone.
