=====================================================
r21: a wider merge region and higher routing reserves
=====================================================

From r20's synthesis and scan (same content stamps), commit 7b0642e with
one change to flow/ccl/floorplan.tcl that was not committed: the merge
unit's region reached to 90 um from the east edge instead of 150 um.
Floorplan to the tree at 14 threads, then three global routes of the one
clock tree database, each in a clone of its own, and detailed routing of
one of them at 14 threads.

Why. In r20 the merge unit's cells filled 79% of their region (global
placement's figure) against a placement density of 70%, and r07, whose
detailed routing converged in 90 minutes, had routed under 65% and 30%
reserves on Metal2 and Metal3 against the 55% and 10% in use since r15.

Placement and tree
==================

The wider region (x 1,749 to 2,154.5 um) took the merge unit's fill to
48.2% of its area after scan, and 67.1% at global placement.

========================================  ==========  ==========
Figure (fitted wire values)               r20         r21
========================================  ==========  ==========
nets split at the rows' east end          257         269
setup after placement's repair            0.000 ns    -0.153 ns
setup WNS after placement                 -0.086 ns   -0.972 ns
setup WNS after the tree                  -0.544 ns   -0.395 ns
setup TNS after the tree                  -10.6 ns    -23.1 ns
hold cells at the tree                    577         1,179
========================================  ==========  ==========

At placement the repair's third round (flow/ccl/repair.tcl) built a chain
of 34 rebuffer cells (sg13g2_buf_1) on one path from merge engine 0 to
PE3's table queue, and detailed placement spread it out: -0.153 ns in the
repair, -0.972 ns after legalization. The tree's repair took it out again.
Taking out rebuffer chains helped in r20 (-0.212 to 0.000 ns) and hurt
here twice (-0.452 to -0.974 ns at placement, -0.277 to -1.699 ns at the
tree).

Global routes
=============

==================  ===========  ===========  ===========  ===========
Figure              r20          r21a         r21b         r21c
==================  ===========  ===========  ===========  ===========
merge region to     150 um       90 um        90 um        90 um
Metal2/3/4 reserve  55/10/5%     65/20/10%    65/30/10%    55/10/5%
overflow            0            0            0            0
wire length         7.73 m       8.33 m       8.45 m       7.94 m
Metal2 demand       148,679      129,424      129,044      not read
detours > 300 um    296          528          not counted  not counted
setup WNS           -1.092 ns    -2.515 ns    -7.297 ns    -2.360 ns
setup TNS           -43.6 ns     -1,998 ns    -1,062 ns    -2,862 ns
hold WNS            -0.059 ns    -0.191 ns    -0.820 ns    +0.030 ns
cells               73,500       75,394       75,214       74,470
==================  ===========  ===========  ===========  ===========

(setup and hold after the global route stage, on fitted wire values.)

r21c has the reserves of r20, so the loss of setup from r20 to r21c comes
from the wider region: the worst paths run inside the merge unit, from
gates of one size (nand3_1) driving 0.14 to 0.19 pF, and the clock input's
net grew from 0.336 pF (r20) to 0.557 pF. The wider region is not kept.
Higher reserves cost setup and detours again (r21a against r21c).

Detailed routing of r21a
========================

Violations after each iteration, 14 threads::

   r21a    54,305  19,514  17,986  4,202  2,807  2,186  1,944   (iterations 0 to 6, 71 min)
   r20     58,689  26,064  24,950  8,041                          (14 threads)
   r15     56,380  25,074  24,095  6,821  4,197  3,777  3,243  2,920  2,648  2,333
   r07     31,281   9,010   8,258    703    326    285    235

The higher reserves halved the violations at the third iteration, but the
sixth still took 11.8 minutes and removed only 11%, as in r15, so the run
was stopped. Violations at the sixth iteration: shorts on Metal2 (334),
Metal3 (220), Metal4 (520) and Metal5 (367), spacing on Metal2 (222).

r22: r20's placement under r21a's reserves
==========================================

r20's clock tree database (commit 795c7d0, the merge region at 150 um)
routed globally with 65%, 20% and 10% on Metal2 to Metal4, at 8 threads:
0 overflow, wire length 8.15 m, Metal2 demand 126,673, 494 nets detouring
by over 300 um, setup -1.774 ns (TNS -247.6 ns) and hold -0.395 ns after
the stage, 73,954 cells. The worst paths run into the merge unit's
``pass_done`` flops. Against r20 the reserves trade about 15% of Metal2
demand for 200 more detours and 0.7 ns of setup. Its detailed routing was
started at 14 threads: 52,133, 19,079, 17,347 and 4,494 violations after
iterations 0 to 3 (about 40 min), as r21a; it was stopped there for the
landing.

Next: the place of the violations that remain after a few iterations,
which the router reports only at its end (a run with -droute_end_iter of
3 or 4 and -output_drc), and where the detours' nets could cross the rows
on TopMetal1 instead.

.. image:: r21_congestion.png
