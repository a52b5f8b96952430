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

Limits of the bench as it stands: runs that relocate keep LMS off, so
adaptation across a move is not compared; no run brings D below 600; the
workload runs stop at 4,460 entries to stay under 50,000 cycles.
