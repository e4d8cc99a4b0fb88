=====================================================================
r23 to r29: where detailed routing stalled, and its first convergence
=====================================================================

All runs start from r20's synthesis and scan (commit 795c7d0, same content
stamps); r23 and r25 also from r20's clock tree database. Each ran at 7
threads in a clone of its own, two at a time. None of the changes below is
in the flow yet except the per-iteration violation report
(flow/ccl/detail_route.tcl) and its picture (flow/drc_map.py).

Where the violations stay (probe of r22)
========================================

r22's global route database (r20's placement, 65/20/10% reserves on Metal2
to Metal4) routed again for five iterations with a violation report after
each (``-drc_report_iter_step 1``), at 7 threads: 52,133, 19,079, 17,347,
4,494 and 2,468 violations after iterations 0 to 4 (stopped in the fifth).
The same run on r20's database (55/10/5%) gave 58,689, 26,064 and 24,950
and was stopped.

.. image:: r22_drc_iter1.png

.. image:: r22_drc_iter4.png

(violations per 5 um square after iterations 1 and 4, drawn by
``flow/drc_map.py``; macros blue, unit regions green.)

After the fourth iteration three clusters hold most of what is left:

==========================================================  ==========
Cluster (r22 after iteration 4, 2,468 in all)               violations
==========================================================  ==========
east column at row T1's height, x 1,700-1,900, y 880-1,070  1,049
over T1's east word, x 1,500-1,650 (Metal4 and Metal5)      299
PE1's cells at T1's pin edge, x 1,150-1,260, y 1,040-1,080  268
==========================================================  ==========

The first is the neck between T1's east end (x 1,649) and the formatter's
strip: every vertical net between the middle band's east end and the north
half crosses T1's height there. Counted from r22's global routing guides,
the vertical runs that cross y = 950 um in each 25 um of the east column
were 19 to 31 on Metal2 (about 21 tracks after the 65% reserve), 43 to 60
on Metal4 (about 54) and 8 to 14 on TopMetal1 (about 10): the neck is full
on every vertical layer, while TopMetal1 over T1's east word carried 2 to 6.
Of the 1,326 nets that cross it, 1,133 have every pin in the east column;
merge engine 1 (cells at y 827 to 1,134 um), the clock-domain crossings and
the sequencer straddle it. The cells there fill their 25 um bins to 95-120%
after the repairs. In the second cluster the shorts are Metal4 wires in the
gaps between the macro's own Metal4 supply stripes, against VSS and VDD.

Runs
====

================  ======================================================  =========================================
Run               Change (against r22)                                    Result
================  ======================================================  =========================================
r23 (r23a)        global routing gets no Metal4 over each macro's inside  setup -2.465 ns, TNS -833 ns, hold -0.233
                  (region adjustment of 100%, 8 um in from its edges)     ns after the global route stage; 462
                                                                          detours; detailed routing: see below
r23b              as r23, and one site of padding each side of every      legalization moved cells up to 153 um
                  cell at the global route stage's legalization           (wire length +12%); the incremental
                                                                          global route had not ended after 40
                                                                          minutes on one thread; stopped
r25               as r23, and a third of Metal2 to Metal5 held back in    global routing overflowed: 7,563 (885,
                  the neck (x 1,649-1,949, y 882-1,071)                   1,398, 3,108, 1,715 and 457 on Metal2 to
                                                                          TopMetal1); TopMetal1 demand fell
                                                                          (17,226 against 22,810): the neck's
                                                                          traffic has nowhere else to go
r27               no rows in the neck, cut after global placement; the    cut before global placement, the gap
                  merge region to 90 um from the east edge; Metal4        inside the merge region made it diverge
                  obstructed over the macros' insides                     (GPL-0305); cut after it, legalization
                                                                          moved cells up to 219 um (wire length
                                                                          +11%), and setup after placement was
                                                                          -4.261 ns (TNS -3,982 ns) against r20's
                                                                          -0.086 ns; stopped at the tree
r27, second form  as r27, with the neck's 1,908 cells taken out and       global placement's second pass moved
                  placed again by global placement's incremental mode     every cell (wire length +12% over the
                  (groups already dissolved)                              first); setup -1.495 ns after placement,
                                                                          -2.267 ns after the tree; global routing
                                                                          overflowed: 1,335 (504 on Metal4, 386 on
                                                                          TopMetal1), wire length 9.29 m against
                                                                          8.15 m in r23
r28               rows cut before global placement and the merge region   global placement read the region as its
                  in two boxes that leave the neck out; otherwise as r27  bounding box (600,883 um2, the neck
                                                                          included) and diverged (GPL-0305)
================  ======================================================  =========================================

Detailed routing of r23
=======================

Violations after each iteration, 7 threads::

   r23    51,103  18,299  17,072  2,824  1,545  1,169  1,063  972  658  566
          362  206  147  102  85  62  49  58  48  48  47  47     (iterations 0 to 21)
   r22    52,133  19,079  17,347  4,494  2,468
   r21a   54,305  19,514  17,986  4,202  2,807  2,186  1,944
   r07    31,281   9,010   8,258    703    326    285    235

Taking Metal4 off the macros in global routing cut the violations after the
third iteration by 37% against r22, and the run went on converging: 206
after the eleventh iteration (about 2 hours), under 50 after the sixteenth.
The neck emptied on the way. The last violations are over the macros: after
the 21st iteration, 43 of the 47 lie inside T1's and T2's east words, near
their back edges (25 Metal4 shorts to VDD or VSS in the gaps between the
macros' own Metal4 supply stripes, 15 Metal5 spacing or shorts to the sram
grid's stripes, two on TopMetal1, one Via4), and the count stopped falling
from the 18th iteration, at about 1.5 minutes an iteration.

.. image:: r23_drc_iter5.png

(r23 after iteration 5: 1,169 violations, the neck and T1's east word.)

Global routing of r23 ended at 0 overflow, 8.15 m of wire, 462 nets detouring
by over 300 um, setup -2.465 ns (TNS -833 ns) and hold -0.233 ns after the
stage at slow on fitted wire values (r20: -1.092 ns, -43.6 ns, -0.059 ns).
The worst paths end at the formatter's ``buffer_word1`` flops and PE0's
``labels_used``.

Antenna repair and the routed database of r23
==============================================

After the main pass the antenna check found 30 nets. Each repair round put
diodes in and routed again: 2,906, 397, 281, 58, 32, 32, 3, 3, 2, 2, 2,
then 1 violation for 17 iterations and 0 after iteration 28; the second
check found 1
net (118, 16, 6, 0); the third found none, and the stage saved its
database 3 hours 39 minutes after the stage started (7 threads): the
first routed database of the current RTL, with 0 router violations and 0
antenna violations.

Extracted by the ECO stage's first pass (``ECO_PASS=start``, 14 threads) and
timed by ``flow/ccl/routed_sta.tcl`` (both by hand, not through make), with
the flow's own corner scaling:

=====================  ============  ============
Figure                 slow          fast
=====================  ============  ============
setup WNS              -2.212 ns     +3.228 ns
setup TNS              -803.4 ns     0
hold WNS               -0.171 ns     -0.184 ns
hold TNS               -1.07 ns      -2.54 ns
=====================  ============  ============

The worst setup paths end at the formatter's ``buffer_word1`` flops
(-2.21 ns), as after global routing. Sign-off's own extraction has not been
run on it, and the ECO stage's repair passes, the final stage and sign-off
have not been run on it yet.

Run r29 took Metal4 out over each macro's whole outline with an obstruction
instead (the region adjustment's 8 um inset left the back edges open), from
r20's tree: setup -3.320 ns (TNS -308.7 ns) and hold -0.458 ns after the
global route stage, 0 overflow; detailed routing 51,335, 18,344, 16,723,
3,366 and 1,551 after iterations 0 to 4 (r23: 51,103, 18,299, 17,072, 2,824
and 1,545), and was stopped there. It did not converge faster in
its first iterations, and is not in the flow.

The flow now has r23's settings, and r23's databases match its stamps. The
ECO stage (``make eco``, 7 threads) was then started on r23's routed
database: its functional pass found 1,967 setup endpoints failing on the
extracted wires, and its repair, on its own estimates before routing again,
ended at -0.605 ns after sizing and +0.047 ns after buffering (184 cells
added, 644 resized, 9 hold buffers). Its detailed routing of the 1,831
changed nets had 12,077 violations after the first iteration and had not
ended when this record was written, so there is no ECO result yet. Next:
the ECO stage to its end, the final stage and sign-off on r23's database.

.. image:: r23_route.png

(r23's routed database: cell outlines, macros, and TopMetal1 in blue, the
supply straps and the nets that cross rows T1 and T2 and the east column.)

.. image:: r23_congestion.png

(r23's global routing guides per 7.2 um cell, drawn by flow/congestion.py.)
