===================================================
r39: first sign-off of the clock tree of a8bc90c
===================================================

What was run
============

Run r35a's routed database (commit a8bc90c's clock tree, global route and
detailed routing on run r23's placement; detailed routing at 6 threads, 0
violations after its antenna rounds), then ``make signoff NUM_THREADS=6
SIGNOFF_JOBS=6`` and ``make views`` in the same clone and build folder:
the ECO stage of commit a8bc90c, the final stage, the GDS and sign-off.
The build was seeded with r23's placement, so this is not a clean
checkout. The clone has no locked limits beside it, so ``lock`` read N/A.

The ECO stage
=============

Its report (``build/ccl/reports/eco.func.rpt``, own extraction):

==============  ======  =========  =========  =====  ========  =====  =====  ===
database        corner  setup WNS  setup TNS  fails  hold WNS  fails  slew   cap
==============  ======  =========  =========  =====  ========  =====  =====  ===
routed (r35a)   slow    -1.173     -276.8     974    +0.156    0      41     12
routed (r35a)   fast    +3.248     0          0      -0.261    30     0      5
after the ECO   slow    -1.430     -250.4     623    +0.158    0      0      0
after the ECO   fast    +3.246     0          0      +0.031    0      0      0
==============  ======  =========  =========  =====  ========  =====  =====  ===

64 cells added, 413 resized, 962 nets routed again, 0 router and 0
antenna violations; 11 drivers got a buffer for their extracted load. The
worst setup path got worse in the ECO (-1.173 to -1.430 ns) while 351
fewer endpoints failed: the hold repair at fast put cells on some crossbar
paths.

Sign-off
========

``signoff run signoff/ccl.toml``: SIGNOFF FAIL, 25 checks passing; failed:
electrical; open: slack, clocks and record (the record now exists and
holds release 1.0's figures).

==============================  ============================  ==================================
Figure                          r38 (r23's tree)              r39
==============================  ============================  ==================================
setup WNS, func, slow (ns)      -1.539 (816)                  -1.430 (623)
setup TNS, func, slow (ns)      -260.5                        -250.3
setup WNS, func, typical (ns)   +2.296                        +2.462
hold WNS, slow, typ, fast (ns)  +0.038, +0.060, +0.031        +0.158, +0.092, +0.031
clock-pin slew at typical (ps)  823.8 (13 pins)               168.7 (5 pins)
port register skew, clk, slow   0.566 ns, s_axis_tready late  0.501 ns, tap_valid early
capacitance at slow             none over                     row buffer B_DOUT[2], 64.8 fF (64)
static IR drop, VSS and VDD     0.148%, 0.105% (r32)          0.132%, 0.084%
placed cells                    74,223                        74,552
==============================  ============================  ==================================

The clock tree change does what run r35 predicted. The 824 ps clock pins
are gone: the five pins still over 150 ps are registers of the register
file on ``clknet_3_4__leaf_u_regs.gated_clk``, a leaf net whose driver
stands at y 1,215 um and whose far sinks lie 280 um south (210 ps at
slow on the flow's extraction), while other leaf buffers of the same tree
stand beside those sinks. s_axis_tready's register is no longer late; the
port register furthest from the mean is now tap_valid's, 0.501 ns early
(limit 0.5 ns). The project's own skew check still fails: the clk port
registers spread 0.759 ns above their own mean at slow and 0.540 ns at
fast (limit 0.300; r32 0.657 and 0.434).

The capacitance miss is on the row buffer's ``B_DOUT[2]``: the ECO's own
extraction after its repair read no load over its limit, but the final
database reads 64.5 to 64.8 fF on the flow's extraction too; eleven more
SRAM read-data nets lie between 58.7 and 62.9 fF (a scan of every macro
output on the final database). The release run has the same kind of miss
(64.32 fF on a table word's ``A_DOUT[23]``). The ECO stage now buffers
every macro output whose extracted load at slow lies within 5% of the
views' limit (run r41).

Of the project's own checks, scan shift, four-state on the final netlist,
floorplan and the fold budget pass, and the clock skew at the port
registers fails as above. The sky130 reference's function and logic pass.
``make views`` built every view and its check passed its 32 items (worst
difference 64.3 ps at ``m_axis_tdata[12]`` at slow, within its 5%).

.. image:: r39_final.png

(the final layout of r39, drawn by the final stage.)
