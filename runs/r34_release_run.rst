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

State
=====

The ECO stage started at 13:29. The later stages, the sign-off verdict,
the views and the recorded figures follow in this record when the run has
made them.
