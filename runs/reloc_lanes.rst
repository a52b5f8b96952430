Relocation at the reset margin across lane counts
=================================================

The register map serves builds of up to 22 feedback lanes. We measured at
which lane counts an automatic relocation onto a pre-echo that just passes the
reset ``RELOC_MARGIN`` is kept, with the bench part ``margin_move`` and
``make reloc-lanes``, which builds the bench with ``BENCH_DFE_LANES`` set to
the lane count and runs the part over a range of seeds, four at a time. Every
run compares the chip with the reference model as the sign-off's runs do, and
the model is built for the same lane count.

Stimulus
--------

* 8-VSB with noise of 2 LSB r.m.s. and D = 1,000. Every register is at its
  reset value except ``FIELD_THRESHOLD`` (0x0800) and ``SYNC_THRESHOLD``
  (0x0300 up to the lock, 0x0190 after it), so ``CONTROL.AUTO``, ``ADAPT`` and
  ``DD`` are set and ``RELOC_MARGIN`` is 2.
* One path of gain 0.9 up to the lock on the fourth segment sync (entry
  2,646). From entry 2,700 a main path of 0.46 and a pre-echo of 0.54 at a lag
  from -4 to -103 that the seed draws. The flag condition is then
  16 x 0.54 = 8.64 against 18 x 0.46 = 8.28, about 4% above the margin.
* The profile of the field sync at 3,478 requests the move. It comes at the
  field sync 10,134 (entry 11,070), and the watch segments end at entries
  11,999 + 832 k.
* ``ADAPT`` is off from entry 3,944 to 5,444, over the save of the automatic
  request, whose cycles the bench cannot tie to entries. The move setting
  replaces every coefficient, so LMS before the move reaches the watch only
  through the two held errors.
* A field sync comes every eighth segment, so that a restore falls on the
  known symbols of the next one and the bench can follow it exactly. The watch
  itself, the field-sync segment and seven data segments, is the same as with
  fields further apart.

The part passes when the move is done and not restored, ``READ_DELAY`` is
1,000 - L, ``SEGMENT_ERROR`` after the watch is below ``CONV_THRESHOLD``, the
error energy of the part's last segment (summed and shifted as
``SEGMENT_ERROR``) is at most 64, and every decision of that segment is the
pre-echo's symbol. The value read after the watch is the segment that ended
it, so it is below 256 for every kept move (236 at 12 lanes for seed 1, done
in the first segment). The bound of 64, a quarter of ``CONV_THRESHOLD``, is
therefore held to a later segment, where 12 lanes give 3 to 4.

Results
-------

Bench of commit dc68443, seeds from 1. A run is *unconverged* when the move is
done and not restored but the last segment fails the energy or decision
check, and *unflagged* when the first profile does not flag the pre-echo. The
second-segment columns cover every run whose watch reached it.

.. list-table::
   :header-rows: 1

   * - lanes
     - seeds
     - kept
     - unconverged
     - restored
     - unflagged
     - failed
     - 2nd segment median, highest
     - 2nd segment at 128 or above
     - run
   * - 12
     - 128
     - 128
     - 0
     - 0
     - 0
     - 0
     - 9, 26
     - 0
     - ``lanes12b``
   * - 16
     - 128
     - 128
     - 0
     - 0
     - 0
     - 0
     - 11, 41
     - 0
     - ``lanes16b``
   * - 17
     - 256
     - 256
     - 0
     - 0
     - 0
     - 0
     - 13, 70
     - 0
     - ``lanes17c``
   * - 18
     - 512
     - 505
     - 0
     - 0
     - 7
     - 0
     - 15, 189
     - 2
     - ``lanes18c``
   * - 19
     - 256
     - 256
     - 0
     - 0
     - 0
     - 0
     - 16, 188
     - 4
     - ``lanes19c``
   * - 20
     - 512
     - 504
     - 1
     - 0
     - 7
     - 0
     - 19, 280
     - 9
     - ``lanes20c``
   * - 22
     - 256
     - 249
     - 1
     - 6
     - 0
     - 0
     - 25, 414
     - 20
     - ``lanes22c``

Runs ``lanes12a`` and ``lanes22a`` (seeds 1 to 24) gave 24 kept and 23 kept
with one restored. A restored run at 22 lanes, seed 3, lag -103:

.. code-block:: text

   entry 11070: move, D 1103, ADAPT 1
   entry 11999: watch segment 1, SEGMENT_ERROR 2158
   entry 12831: watch segment 2, SEGMENT_ERROR 353
   entry 13663: watch segment 3, SEGMENT_ERROR 432
   entry 14495: watch segment 4, SEGMENT_ERROR 472
   entry 15327: watch segment 5, SEGMENT_ERROR 393
   entry 16159: watch segment 6, SEGMENT_ERROR 414
   entry 16991: watch segment 7, SEGMENT_ERROR 393
   entry 17823: watch segment 8, SEGMENT_ERROR 335
   entry 17825: restored, D 1000, ADAPT 1
   BENCH FAIL: automatic move done and not restored: register 0x0c reads 0x014f, expected 0x0080 under mask 0x00f0

The same seed at 12 lanes reads 1,630 and then 13, and the move is done.

* The error of the second watch segment grows with the lane count, and the
  move is kept only if some segment ends below 256. Up to 17 lanes no run came
  above 70, from 18 lanes a few runs come within a factor of two of the
  threshold, and at 20 lanes one run needed a third segment (280, then 214).
* The six restores at 22 lanes all have lags from -64 to -103 (seeds 3, 89,
  151, 196, 219 and 222).
* The unconverged runs are the same kind of failure without a restore. At 20
  lanes seed 89 (lag -64, restored at 22 lanes) ended its watch at 214 and
  then had nine decisions of the last segment one level off. At 22 lanes seed
  98 ended at 251 and its last segment reached 495.
* The seven unflagged seeds (314, 338, 402, 416, 424, 426 and 471) fall below
  the margin in the first profile at every lane count, since the profile does
  not depend on the lanes. They are left out of the other columns.

With no restore in n flagged runs, the restore rate is below 3/n at 95%
confidence: 0.6% at 18 and 20 lanes, 1.2% at 17 and 19 lanes, 2.3% at 12 and
16 lanes. The 22-lane rate is 6 of 256 (2.3%).

Run times
---------

The part simulates 18,600 entries (1.73 ms). Each run took 4.6 s (12 lanes)
to 6.2 s (22 lanes) at the median and at most 9.7 s, four at a time on the
shared machine, and each build about two minutes at ``-j 3``. Seeds 129 to
512 at 18 lanes took 9 minutes.

In the sign-off's bench check at 12 lanes (out folder ``margin``, every run
passes) the run ``pre_echo,move_low,margin_move`` took 21.4 s against 12.9 s
without the part (out folder ``base``), and it ends at 4.86 ms of the
watchdog's 6 ms. All runs took 146 s together (165 s in ``base`` under a
heavier load), so they were past the sign-off's 40 s guidance before the part
was added.

Not run
-------

* 13 to 15 and 21 lanes, and a 22-lane build with DFE lanes 16 to 21 off.
* Other channels, noise levels, read delays or a move timed from another
  field. Every figure above is for this one channel at the reset margin.
* Gate-level runs of the part, and the sign-off's bench check at any lane
  count but 12. The other counts were built outside the sign-off, with the
  same sources and the Verilator options in ``scripts/reloc_lanes.sh``.

From these runs the specification bounds a build to 12 to 17 lanes, the
counts at which no second watch segment came within a factor of three of the
threshold.
