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

Final stage, sign-off and views
===============================

The shift pass ended at 15:29 and the final stage (fill, extraction,
netlists) at 15:30; the GDS was streamed at 15:31. The sign-off step of
that make signoff then stopped at once: ``signoff`` refuses ``--release``
and ``--record`` in one run ("SIGNOFF ERROR: CI and releases compare
figures with the record; write it in a run of your own"), which the
Makefile's comment of this commit had prescribed. The run was taken up
again in the same clone and build folder at 15:46, at the same thread
count: ``make signoff NUM_THREADS=12 SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--record``
(every stage's stamp matched its inputs' content, so no stage ran again),
then ``signoff run signoff/ccl.toml --release`` in a run of its own, with
``make views`` beside them. Since commit 8c0291d the Makefile has a
``release`` target for that second run and says so.

The record run (15:46 to 16:22) wrote ``runs/signoff.csv``. Commit 8e97c88
adds that file to commit 7d8f396 and removes the pending row of the record,
which the run reported as "nothing fails under the pending row"; it
changes nothing else, so it is the release commit, tagged ``v1.0`` and
merged into main. The release run (16:32 to 16:47) judged that commit in
the same build folder.

``signoff run signoff/ccl.toml --release``: **SIGNOFF FAIL** (not signed
off), 26 checks passing; failed: slack, clocks and electrical. lock read
N/A, as the clone has no locked limits beside it; CI runs that check. The
record check passed with 25 figures.

==========================================  =============================
Figure (sign-off, this run)                 Release 1.0
==========================================  =============================
setup WNS, func, slow_1p08V_125C            -1.583 ns (2,188 of 20,411
                                            endpoints, -1,102 ns in all)
setup WNS, func, typical / fast             +2.385 / +3.172 ns
hold WNS, func, slow / typical / fast       +0.032 / +0.068 / +0.030 ns
hold WNS, shift, slow / fast                +0.032 / +0.030 ns
clock-pin slew at typical                   815.7 ps on 10 of 9,617 pins
                                            (limit 150), worst
                                            u_tap[0].u_tap.entry[22]
port register skew, clk, slow / typical     0.943 / 0.618 ns (limit 0.5),
                                            u_sequencer.s_axis_tready
capacitance, func and shift, slow           1 pin over: PE3's word B
                                            macro A_DOUT[23], 64.32 fF
                                            (limit 64)
routing, antenna, DRC, LVS                  pass (0 router violations)
static IR drop                              0.136%
placed cells / cell area                    73,843 / 1,327,838 um2
utilisation                                 67.2%
wire length                                 6,488,276 um
power                                       35.09 mW
==========================================  =============================

The setup miss is this run's, not r38's: its global route stage repaired
to a TNS of -1,386 ns where r23's reached -833 ns, and the ECO stage left
2,188 endpoints. Hold is met at every corner in both modes in this
layout, although this commit's ECO stage reads the constraints before the
parasitics; why the port paths came out met here was not traced. The clock tree is this
commit's, without the changes of commit a8bc90c, and its port register
skew is worse than r32's (0.565 ns). The capacitance miss is new: 0.32 fF
over on one SRAM read-data pin; its net was not traced. It is not on the
pending list, so make signoff on this commit fails rather than stays open.

Of the project's own checks in ``make signoff``, scan shift, four-state
on the final netlist, floorplan and the fold budget pass, the
post-synthesis slack and the sky130 reference's function and logic pass,
and the clock skew at the port registers fails: in func the clk port
registers spread 1.003 ns at slow and 0.658 ns at fast (limit 0.300);
apb_clk and shift pass.

``make views`` (15:46 to 15:53, 4 threads) built every view and its check
passed its 32 items: the abstract against the outline and the port table,
and each of the six timing models against the block's own timing at its
corner and mode, worst difference 17.1 ps (``m_axis_tdata[28]``, slow).
The fast models rest on the SRAMs' fast view at -55 C paired with the
cells' -40 C, so their figures are estimates.

.. image:: r34_final.png

(the final layout of release 1.0, drawn by the final stage.)

From this run's times, a clean ``make signoff`` takes about 24 minutes to
the global route stage's database, 3 h 20 min of detailed routing with its
antenna round at 12 threads (most of it in the first thirteen iterations),
and two hours of ECO rerouting, before about 35 minutes of sign-off.
