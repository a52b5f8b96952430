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

Not checked
-----------

* No bench run loses lock and then locks again, so the pass map's contents
  after a lost lock are compared with the model only through this harness,
  which does not run the RTL.
* The layout, power and timing figures of the README come from the RTL before
  this change. The unit alone grows by about 780 flops and 38,000 um2 (yosys,
  slow library), and the outline and the power ratios must be derived again
  from a new netlist.
