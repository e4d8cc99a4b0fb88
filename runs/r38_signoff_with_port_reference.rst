=====================================================
r38: sign-off after the ECO stage of commit a8bc90c
=====================================================

What was run
============

The ECO stage of commit a8bc90c, which reads the constraints after the
extracted parasitics (run r35), on run r23's routed database, then the rest
of ``make signoff`` at 4 threads. The build was seeded with r23's cached
databases as in r31 and r32, so this is not a clean checkout; the ECO's
passes were started by hand in the same order as the make rule, and the
stage's stamp was then written so that make took the result. The clone
had no locked limits beside it, so ``lock`` read N/A; CI runs that check.

The ECO stage
=============

Its report (``build/ccl/reports/eco.func.rpt``, slow and fast corners, own
extraction):

====================  ==========  ==========  ==========  ==========
Database              setup WNS   setup TNS   hold slow   hold fast
====================  ==========  ==========  ==========  ==========
r23 routed            -2.212      -803.4      -0.249      -0.184
after the ECO (r38)   -1.544      -261.1      +0.038      +0.026
after the ECO (r30)   -1.526      -259.4      +0.039      +0.032
====================  ==========  ==========  ==========  ==========

With the constraints read first (r30), the hold repair saw
``m_axis_tready`` to ``u_format.frame_done`` as met. Now it finds it at
-0.249 ns, as sign-off does, among 15 endpoints at slow and 40 at fast, and
repairs them all. The rerouting reached 0 violations, as in r30: 106 cells
added, 785 resized, 1,632 nets routed again. The shift pass added 5 cells.

Sign-off
========

``signoff run signoff/ccl.toml``: SIGNOFF OPEN, 26 checks passing; open
slack, clocks and record, each on its pending row.

==================================  ==================  ==================
Figure                              r32                 r38
==================================  ==================  ==================
setup WNS, func, slow (ns)          -1.523 (820)        -1.539 (816)
setup TNS, func, slow (ns)          -258.8              -260.5
setup WNS, func, typical (ns)       +2.402              +2.296
hold WNS, slow / typical / fast     -0.248 / -0.172 /   +0.038 / +0.060 /
(ns), func                          -0.140              +0.031
hold WNS, shift, slow / fast (ns)   -0.248 / -0.140     +0.038 / +0.031
clock-pin slew at typical (ps)      823.8               823.8
port register skew, clk, slow (ns)  0.565               0.566
placed cells                        74,221              74,223
==================================  ==================  ==================

The hold miss is gone at every corner in both modes. The setup figure
moved by 16 ps, because the hold cells sit on a few of the crossbar paths.
The clock items are those of r23's tree, which the ECO stage does not
touch; the tree changes of run r35 need a routed run of their own. Of the
project's own checks, scan shift, four-state on the final netlist,
floorplan and the fold budget pass, and the clock skew at the port
registers fails as in r32 (0.657 ns at slow, limit 0.300). The sky130
reference's function and logic checks pass.
