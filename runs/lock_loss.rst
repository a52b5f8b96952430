Lost lock with LMS on
=====================

The ``errors`` run loses segment lock eight segments after the signal stops and
locks again when it returns. With ``CONTROL.ADAPT`` left on and valid entries up
to the loss, the outputs after the new lock differed from the reference model
from the first symbol to the end of the run. The committed run avoids this by
turning ``ADAPT`` off before the signal stops and by making the last entries
read before the loss invalid.

Cause
-----

The model stopped serving symbols at the entry that decides the loss and marked
that output as unknown. The RTL serves it. ``sync_prof`` scores entry i + 3 two
cycles after it arrives and drops ``seg_lock`` in the third, while the
sequencer starts the symbol of that entry in the cycle after it arrives. The
symbol finishes on the old coefficients with the alignment already cleared, and
the centre-tap write waits until its slots 5 to 16 are empty. So the RTL had
one more symbol in its FFE and DFE histories, its valid flags and its two held
errors than the model. After the new lock the first two symbols update the
centre-tap setting with those held errors, and the DFE taps adapt on the old
references, so the sets drift apart and stay apart to the end of the run.

Fix
---

The model now serves every entry that arrives while the equalizer runs,
including the one that decides the loss, and writes the centre-tap setting
after that symbol. Histories, valid flags and held errors were already kept across the
gap. The RTL is unchanged. The behaviour is stated in the specification (LMS
update, Position counter, Segment sync tracker).

Runs
----

A scratch copy of the bench, kept outside the repository, ran ``+test=errors``
with the ``ADAPT`` write left out (``adapt_on``), in a second variant also
without the invalid entries before the loss (``valid_to_loss``), and each of
these also without the slow ``in_clk`` around the loss (``no_slow``, 11.15
cycles an entry). Every variant ran for stream seeds 1 to 3 with
``+keep_going``. The committed bench then ran in sign-off run ``h_lock``.

.. code-block:: text

   before, seed 1, adapt_on:                CHECK FAILED: output entry 10795: valid 1 symbol 24 seg 0 field 0, model valid 1 symbol 25 seg 0 field 0
   before, seed 1, adapt_on valid_to_loss:  CHECK FAILED: output entry 10700: valid 1 symbol 2 seg 0 field 0, model valid 1 symbol -3 seg 0 field 0
   after, every variant and seed:           0 outputs skipped as unsure, 0 failed checks, BENCH PASS

.. list-table::
   :header-rows: 1

   * - variant (seed 1)
     - failed checks, model before
     - failed checks, model after
   * - committed ``errors``
     - 0 (one output skipped as unsure)
     - 0
   * - ``adapt_on``
     - 901
     - 0
   * - ``adapt_on``, ``valid_to_loss``
     - 1,113
     - 0

With ``no_slow`` the counts are the same, and seeds 2 and 3 gave 945 and 934
(``adapt_on``) and 1,015 and 1,101 (``valid_to_loss``) before the fix. The new
lock comes at entry 11,731, so its first decision is entry 10,700.

The committed bench in sign-off run ``h_lock`` (``--only lock,design,bench``)
passed all 17 items, with the ``errors`` run unchanged at 16,674 outputs
checked and 7,540 valid.

.. code-block:: text

   PASS  bench        17 of 17 items passed, 71 s
   run errors: 16674 outputs checked, 7540 valid (0 at the symbol limits), 27 register reads, ...

To see that each stated rule decides outputs, three wrong models ran in the
same scratch bench (seed 1).

.. list-table::
   :header-rows: 1

   * - wrong model
     - ``adapt_on``
     - ``adapt_on``, ``valid_to_loss``
   * - held e_ok flags cleared at the loss
     - 0
     - 726
   * - histories and valid flags cleared at the loss
     - 904
     - 1,131
   * - centre-tap setting before the last symbol
     - 1 (entry 8,203)
     - 1,105

Open points:

* The committed ``errors`` run still turns ``ADAPT`` off and has invalid
  entries before the loss, so it does not show the held errors or the
  coefficients of the last symbol. Only the scratch runs above do.
* The last symbol is served unaligned, but its centre sits at symbol 635 of a
  segment at D = 1,000, where no known symbol or sync flag lies. So no run
  shows that its reference is its decision. This rests on reading
  ``eq_seq``, where the lost lock clears the alignment four cycles after the
  entry arrives and the symbol reads it six cycles after it starts.
* ``make tracker-unit`` and ``make tracker-rate`` do not build, because
  ``scripts/tracker_unit.sv`` and ``scripts/tracker_rate.sv`` still set
  ``repair_segments``, which the stream generator no longer has
  (``repair_windows``). A scratch copy of ``tracker_unit.sv`` that empties
  ``repair_windows`` instead passed on the new model, and its ``+corrupt``
  case failed as it should. ``tracker-rate`` was not run.
