===========================================
r34: the release run of commit 7d8f396
===========================================

What was run
============

Release 1.0 is commit 7d8f396. Its run is ``make signoff NUM_THREADS=12
SIGNOFF_JOBS=12 SIGNOFF_FLAGS="--release --record"`` followed by ``make
views NUM_THREADS=12``, in a fresh clone of that commit, with an empty HOME
and ``build/`` linked to a cache folder of its own. That folder held one
stale stage stamp from an earlier, aborted attempt and no stage output, so
every stage ran in this run. The thread count is pinned at 12, because the
repair stages do not give the same databases at another count (run r35).

Stage times and figures
=======================

===============================  ==========  =========  ===========  ===========  ==========
Stage (slow corner)              Ended       cells      setup WNS    setup TNS    hold WNS
===============================  ==========  =========  ===========  ===========  ==========
synthesis and scan               09:45       52,356
floorplan, grid, global place    09:50
placement                        09:54       70,153     -0.086       -1.676       -0.531
clock tree                       09:57       72,950     -0.544       -9.827       +0.027
global routing                   10:08       73,718     -2.105       -1,385.7     -0.230
detailed routing and antennas    13:29
===============================  ==========  =========  ===========  ===========  ==========

The run started at 09:45 UTC. Global routing ended with no overflow and
8,128,281 um of wire. Its repair differs from r23's (7 threads: -2.465 ns,
TNS -833 ns) and r33's (6 threads: -1.997 ns, TNS -182 ns) at the same
commit's flow.

Detailed routing ran 59 iterations (0 to 58): 52,763, 19,179 and 17,432 violations
after the first three, 386 after iteration 10, 59 after iteration 16, and
1 from iteration 53 to the last, 58 (r23: 0 after iteration 42). Iterations took
6 to 11 minutes up to the thirteenth, while the violations lay in the band
west of the merge region at row T1's height and over the east words of T1
and T2 (picture below, after iteration 7), and mostly under a minute
afterwards. The first antenna round found 30 nets over their ratio, put in
32 diodes and routed again in 50 iterations (1,419 violations at the start,
2 at the end); the second found none. So the stage ended after 3 h 20 min
with 2 router violations, which the ECO stage's rerouting takes up.

.. image:: r34_drc_iter7.png

(violations per 5 um square after iteration 7, 1,031 in all, drawn by
``flow/drc_map.py``; macros blue, unit regions green.)

The ECO stage
=============

The functional pass began at 13:29 on the routed database. On its own
extraction at slow it started from -1.847 ns (2,491 endpoints) and sizing
took it to -1.735 ns; hold repair put in 80 buffers for 65 endpoints
(worst -0.230 ns, at a PE2 table macro's data input); 7 detoured drivers
got a buffer. In all 87 cells were added and 297 resized, and 681 nets were
routed again. Its rerouting had 5,037, 1,109, 931, 352, 299, 299, 295 and
203 violations after iterations 0 to 7, at about 7 minutes an iteration,
and 0 after iteration 16; the antenna check then added a round that ended
at 0 too (r30 on r23's routes: 8,189 to 0 in 17 iterations). The pass
ended at 15:22. Its report (own extraction):

====================  ==========  ==========  ==========  ==========
Database              setup WNS   setup TNS   hold slow   hold fast
====================  ==========  ==========  ==========  ==========
routed (r34)          -1.847      -1,422.4    -0.230      -0.202
after the ECO         -1.583      -1,097.9    +0.032      +0.029
====================  ==========  ==========  ==========  ==========

with 2,185 endpoints still failing setup at slow, far more than in r38
(816), because this run's global route stage repaired to a TNS of -1,386 ns
where r23's reached -833 ns. This commit's ECO stage reads the constraints
before the parasitics, so its hold figure is not sign-off's for the port
paths (run r35).

State
=====

The shift pass ended at 15:29, so the ECO stage's database is saved, and
at 15:32 the run was in the final stage (fill and extraction). Release 1.0
has no sign-off verdict, recorded figures or views yet. The run goes on in the
same clone and build folder: make redoes only the stages whose inputs'
content changed, so the ECO stage starts again from the routed database of
this run, at the same thread count, and the stages after it follow.

From this run's times, a clean ``make signoff`` takes about 24 minutes to
the global route stage's database, 3 h 20 min of detailed routing with its
antenna round at 12 threads (most of it in the first thirteen iterations),
and over an hour of ECO rerouting, before sign-off itself.
