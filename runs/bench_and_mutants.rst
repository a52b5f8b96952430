Bench and mutants
=================

The first bench run against the RTL failed ten of eleven runs: the bench's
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
capture. Each needs a directed run; this stands in ``signoff/pending``.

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

Limits of the bench as it stands: no run brings D below 600; the workload runs
stop at 4,460 entries to stay under 50,000 cycles; lines not reached are the
313-segment wrap of the segment counter, a read index found past the move target
after a lost lock, unused state codes of the relocation controller and a BIST
compare failure, which a fault-free macro model never gives.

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
     - the all-ones row and the correction bit sum to zero; an exhaustive
       check over every multiplier gave equal products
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
     - power only: the extra edges load registers that are reset or
       reloaded before use, or macros with ``A_MEN`` low. The sign-off's proof
       that would set them aside did not finish within its time on this
       design, also with ``patience = 16`` (its 20 s CPU limit is fixed)
   * - 21, 25
     - an output FIFO synchronizer stage and a Gray read-pointer bit
     - they show only at a fill of 0 or 1 (25 also at 3, 5 or 7); the fill
       was 6 at every pop in every run, and is so for any ``in_clk`` period of
       at least 11 ``clk`` cycles

The control draw (17 of 20, bar 70%) passes. Its survivors are the 312-to-0
wrap of the segment counter without a field-sync match, which needs about
260,000 entries (70 s of simulation against the 40 s budget of all runs),
and the snap to symbol 800 before field alignment, which feeds nothing that
leaves the chip. The run of the bench alone (out folder ``tb5_final``, 16 min
at ``-j 4``) gave the same scores, and the runs took 41 s together, just over
the sign-off's 40 s budget. The mutant bar stays unmet and listed.
