==================================================
r17 and r19: no cells in the band east of the row buffer
==================================================

Aim: fewer nets across T1 and T2. Run r15 left about 900 of
repair_design's wire buffers between the row buffer's east end and the east
end of the rows (x 1,192 to 1,648 um), and 401 nets detoured around the
rows at global routing. Both runs started from r15's synthesis and scan
(same content stamps), at 8 threads (r17) and 7 threads (r19), and were
judged at placement, the clock tree and global routing. Neither went on to
detailed routing.

What was run
============

* r17, first form (commit 157b949): a hard placement blockage over that
  part of the band. Global placement stopped at once::

     [INFO GPL-0014] Region name: pe0_group.
     [INFO GPL-0017] Fixed instances area:       123444.518 um^2
     [ERROR GPL-0301] Utilization 104.972 % exceeds 100%.

  The blockage (x 1,202 to 1,649 um, y 618 to 892 um, 122,600 um2) was
  counted into PE0's region, which it does not touch (r15: 0 um2 there).
* r17 (commit 3585904): the same area without rows (66 rows cut), which
  global placement handles like the rows cut round the macros. The stage
  passed, and the band east of the row buffer stayed empty (picture).
* r19 (commit 5ffd8e0): r17's floorplan, with the setup repair at
  placement and at the tree changed (below).

Figures
=======

========================================  ==========  ==========  ==========
Figure (fitted wire values)               r15         r17         r19
========================================  ==========  ==========  ==========
setup WNS after placement                 -0.049 ns   -0.745 ns   -0.052 ns
setup WNS after the tree                  -0.178 ns   -1.032 ns   -0.939 ns
setup TNS after the tree                  -1.1 ns     -16.7 ns    -15.1 ns
global route overflow                     0           0           0
wire length                               7.85 m      8.11 m      8.05 m
nets detouring by over 300 um             401         508         518
setup WNS after the global route stage    -1.272 ns   -3.500 ns   -7.073 ns
setup TNS after the global route stage    -115 ns     -339 ns     -421 ns
========================================  ==========  ==========  ==========

Reading
=======

Placement repair. At r17's placement the first repair round ended at
-0.370 ns; taking the rebuffer chains out and sizing then ended at
-0.696 ns in the merge unit, where a221oi_1 and a22oi_1 gates (one size in
the kit) drive 54 to 62 fF. From r19 on (flow/ccl/repair.tcl), a sizing
round that ends worse than the full round is followed by another full
round: r19's placement reached +0.001 ns in the repair and -0.052 ns after
detailed placement.

Detours. They did not fall. The wire buffers were legalized to the nearest
rows, just north of T1 and just south of T2, not into the east column,
so each buffered net now crossed T2, the band and T1 in one piece (for
example ``net21446``, from ``wire21455`` at 1,490, 1,043 um to
``wire21454`` at 1,484, 449 um). Counted at global placement, 398 nets
have loads in both channels, and 328 of them are driven from the east
column (the merge unit), so their Steiner trunks cross the band whatever
lies in it.

Sequencer and taps. Without the band's east end the taps moved to the far
west of the band (x 100 to 350 um, against 1,200 to 1,390 in r15), while
the sequencer's median stayed in the east column (x 1,728 um). The worst
paths after the tree and after global routing run between them, through
nets of 0.5 to 0.6 pF (r19: ``_89580_`` a nor2_1 with 5.1 ns at 0.529 pF).

Decision: the band keeps its rows (the floorplan of r15 again), and the
nets from the east column to both channels are split at the rows' east
end instead (run r20). The repair rounds stay.

.. image:: r17_place.png
