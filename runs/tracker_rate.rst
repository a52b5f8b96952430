Segment sync tracker rates
==========================

A model run had shown five false locks in 600 segments of random data, and at
the reset threshold full-scale random data gives about 26 candidates a segment
against the tracker's 16 slots. We measured both effects on the reference model
before changing anything, with ``make tracker-rate`` on the model of commit
5ae73a2 (the earlier tracker), and again on the new one. The method and the
required figures stand in the specification (Sync profiler, Segment sync
tracker).

Cause
-----

The earlier tracker took a slot for any s >= T and confirmed it at 3T/4. Two
things went wrong with full-scale random data.

* Slots ran out. About 26 data positions a segment reach T, so a sync that
  came late in a segment often found every slot taken and locked one or more
  segments later. The random-data run counted 1,213,987 candidates that found
  no slot.
* The multipath sync missed T. With the full-load channel the sync scores
  0.95 x 1,280 = 1,216 on average, and the echoes of data add about 120
  r.m.s. (587 r.m.s. for s of random data times the echo gains). So its first
  sighting falls below T = 1,152 in roughly 30% of segments (Gaussian
  estimate), which delays the lock even with a free slot.

The false-lock rate itself follows from the confirmation level. A data offset
that passes 3T/4 unclipped does so 8.1% of the time, so four passes in a row
come often enough to give several false locks per 1,000 segments.

Fix
---

* While searching, samples are clipped to T/4 before s is formed. A full-scale
  sync keeps its score, while data at the 7 level counts no more than the 5
  level, so a data offset passes 3T/4 in 2.7% of segments.
* The first pass is no longer a candidate. A one-segment pass map records
  every pass, and a slot is taken on the second pass in a row with two hits.
  This happens about 0.6 times a segment on random data, so eight slots are
  enough.
* Every pass counts at 3T/4, so the multipath sync is no longer held to T on
  its first sighting.
* The locked tracker scores without clipping. An intermediate version that
  clipped while locked too failed the bench's relocation run, whose later
  channel (gains 0.6 and 0.45) makes a weak sync:

.. code-block:: text

   fail run/test=relocation: BENCH FAIL: the stimulus reached a case the specification leaves open: index 24365: lock lost during a relocation

Results
-------

``make tracker-rate TRACKER_BUILD=build/h_track/tracker THREADS=3`` on commit
dba6811:

.. code-block:: text

   random data: 166400000 entries, 199126 searched segments, 73 false locks, 0 second passes without a slot
   PASS false locks per 1000 searched segments 0.367, limit 1.0
   PASS share locked by the fourth sync 1.000, limit 1.000
   PASS share locked by the fourth sync 0.993, limit 0.990

.. list-table::
   :header-rows: 1

   * - figure
     - earlier tracker
     - new tracker
   * - false locks on random data (200,000 segments, seeds 1 to 2,000)
     - 1,252 in 184,882 searched segments (6.8 per 1,000)
     - 73 in 199,126 (0.37 per 1,000)
   * - candidates or second passes that found no slot
     - 1,213,987
     - 0
   * - clean signal, lock at the fourth sync (1,000 acquisitions)
     - 771, later 226, false 3
     - 1,000
   * - multipath signal, lock at the fourth sync (1,000 acquisitions)
     - 597, later 392, false 10, none in 12 segments 1
     - 993, later 7 (by the eighth sync)

A second random-data run from seed 5,001 gave 85 false locks in 199,024
searched segments (0.43 per 1,000) and one second pass without a free slot.
Both agree with the expected 832 x 0.027^4 = 0.47 per 1,000 within their
counting error.

The earlier tracker's figures come from the same harness built against the
model of commit 5ae73a2, with a counter of candidates that found no slot added
to that copy. That build fails ``make tracker-rate`` on all three figures,
which shows the check failing on a bad input:

.. code-block:: text

   FAIL false locks per 1000 searched segments 6.772, limit 1.0
   FAIL share locked by the fourth sync 0.771, limit 1.000
   FAIL share locked by the fourth sync 0.597, limit 0.990

Bench and lint
--------------

``signoff run signoff/karibib.toml --only lock,design,bench -j 3`` passes with
the new RTL and model (17 of 17 bench items), and ``make lint`` reports the
same seven warnings as before, none in ``sync_prof``. The bench's streams
still repair data near the threshold up to the fourth sync, which the new
tracker no longer needs.

Lock, loss and a second lock
----------------------------

No bench run loses lock and then locks again, so ``make tracker-unit`` runs
``sync_prof`` beside the model on one stream: random data, a signal, no
signal, random data, a second signal at another offset, and a gap of exactly
the eight syncs that lose its lock, after which that signal returns. Every
entry's segment flag and ``seg_lock`` are compared with the model.

.. code-block:: text

   entry 27759: lock
   entry 43567: lock lost
   entry 53030: lock
   entry 66342: lock lost
   entry 68838: lock
   PASS tracker against the model

The last lock comes on the third sighting of the returning sync, because the
map still holds its pass from before the lock. With an earlier seed of the
second signal, a data offset whose pass stood in the frozen map passed in the
three segments after the return and locked first (entry 68416), in the RTL and
the model alike. We kept the seed whose sync locks, so that the run shows the
map's hold.

``make tracker-unit-case`` inverts one sync sample for the model alone and
fails as it must (``seg_lock 1, model 0`` from entry 53030). A hand edit that
clocked the map while locked also failed it, with 833 mismatches.

Area and timing
---------------

``sync_prof`` alone was synthesized before and after the change (yosys with
the slow library, flattened, ABC at 8,333 ps) and timed with OpenSTA at the
slow corner with ideal clocks, 0.25 ns uncertainty and 1 ns on its inputs.

.. list-table::
   :header-rows: 1

   * - figure
     - commit 5ae73a2
     - commit 1d7ee6e
   * - flops
     - 1,022
     - 1,800
   * - cell area without the profile macro
     - 107,150 um2
     - 144,079 um2

The worst path into the new sums and pass flags runs from ``sync_threshold``
through the clip compare and the four-input adder into ``clipped_sum``, with
an arrival of 5.46 ns and 2.42 ns of slack. The unit's worst path overall
starts at a flop that drives 480 loads without a buffer in this unrepaired
netlist, so its 8 ns miss says nothing about the layout, where the flow's
repair step buffers such nets. No flow or sign-off timing has run on the new
RTL.

Not checked
-----------

* The tracker check runs the RTL at one threshold (the reset value) and
  without moves, so a threshold written during search and a move while
  locked are compared with the model only in the bench.
* The mutant draw over all modules gives 23 of 30 (bar 26), and the control
  draw passes with 16 of 20. One control survivor is in the new logic, where
  slot 7 is never taken (match stuck at 0). Slot 7 is only taken while the
  seven others are busy, and all eight were busy once in the 200,000
  random-data segments from seed 5,001, so no bench stream comes near it. A
  bench stream with eight offsets that pass in two segments in a row would
  reach it.
* The layout, power and timing figures of the README come from the RTL before
  this change. The unit alone grows by about 780 flops and 37,000 um2 (yosys,
  slow library), and the outline and the power ratios must be derived again
  from a new netlist.
