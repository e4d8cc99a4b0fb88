=====================================================================
r50b to r52: global route repair, row-crossing detours, and routing
=====================================================================

Why
===

Run r50 laid out the mended RTL as far as the global route stage, which
ended at -4.163 ns because a hold delay cell at the driver of the
sequencer's frame start drove 0.527 pF. The stage then got a second repair
after its hold cells (commit d0b6090). These runs judge that change and a
second form of it, look for the cause of the stage's long nets, and take
the better database into detailed routing.

Runs
====

All three start from r50's clock tree database (``cts.odb`` of a clean
build of b4f1011) and run at 12 threads.

=====  ========  =========================================  ==============================
run    commit    global route stage                         result
=====  ========  =========================================  ==============================
r50    b4f1011   one repair session, hold cells last        -4.163 / -934.5 ns, hold -0.379
r50b   d0b6090   as r50, then load and sizing repair in     -4.214 / -881.3 ns, hold -0.327
                 the same session
r51    d6dd835   session ended after the hold cells, then   -3.174 / -1,714.0 ns, hold -0.344
                 a second session with load, sizing and
                 buffering repair
=====  ========  =========================================  ==============================

Global routing has no overflow in any of them. In r50b the second repair
read -2.064 ns before and -1.946 ns after its sizing, all inside the
incremental session; after ``global_route -end_incremental`` the stage
reported -4.214 ns on the same frame start paths as r50::

  u_sequencer.pe_frame_start$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)  0.670 pF  slew 4.215  5.983
  hold29828/X (sg13g2_dlygate4sd3_1)                           0.527 pF  slew 3.327 10.369
  ...
  u_pe[1].u_pe.labels_used[8]$_DFFE_PN0P_/D                                         15.926
  -4.214   slack (VIOLATED)

The second repair's ``repair_design`` found 2 slew and 4 load violations
and changed no cell. The flop stands at (1,297, 730) um, the delay cell at
(1,123, 1,040) and the long-wire buffer it drives (``wire28712``) at
(848, 892), in the 30 um gap between row T1's two macros, while that
buffer's only load is at (1,295, 1,047).

r51 ended the session after the hold cells, so that the second repair saw
the finished routes. It read -3.919 ns on the routes of the first repair
and -1.927 ns at the end of its own session, and -3.184 ns once that
session ended, now on engine 1's write paths, where a string of five
``sg13g2_buf_1`` rebuffers and an ``sg13g2_nand3_1`` driving 0.158 pF at a
2.1 ns slew stand in the path. Its TNS doubled, so commit 22d6908 restores
r50b's stage. In both forms a repair inside an incremental session reads
much shorter wires for the nets it changes than the router gives them when
the session ends.

Detours across the macro rows
=============================

``flow/detours.py`` compares each net's guides from the stage's first
global route with the box of its pins in the clock tree database. On
r50b's guides:

==============================================  =======
nets with a detour of more than                 nets
==============================================  =======
100 um                                          1,675
200 um                                          1,232
400 um                                          790
==============================================  =======

Of the 790, 631 run east of the macros (x > 1,649 um), most of them out to
the die's east edge, 80 round the west end of the rows and 79 in between.
The longest add 2.7 mm to pin boxes of 200 to 460 um. One of them,
``net18577``, joins (1,454, 439) below row T2 to (1,577, 634) above it.
It runs east to x = 2,160 um, climbs on Metal2 in the last column of the
die from y = 382 to 705 um and comes back west, so 312 um of pins take
2,995 um of route.

The frame start net above is one of them. In r50b's first global route it
leaves the flop at x = 1,297 um and crosses T1 on TopMetal1 at x = 700 um,
600 um west of both its ends. Of the 790 nets, 695 are nets that the
repair stages made when they split long nets with buffers (named
``netNNNNN``, such as ``net18577`` between ``max_length18586`` and
``wire18585``).

``flow/gcell_use.tcl`` prints the global router's capacity and use per
gcell. Over the macros, Metal2 and Metal4 read 15 of 15 tracks in use,
because the macros' obstructions count as use. TopMetal1, at 3 or 4 tracks a
gcell, is the only vertical resource across rows T1 and T2, and it reads 0
to 3 in use there. At the middle of T1, 178 nets cross on TopMetal1, 77 of
the 223 gcell columns over the macros carry none and 121 carry one.
The east column (x 1,650 to 2,250 um) reads 11 to 15 of 15 on Metal4 and
up to 3 of 3 on TopMetal1 across the height of T2. So the nets that cross
a row are pushed into the east column, which fills, and from there to the
die's edge. Why the router leaves TopMetal1 columns over the rows unused
while it sends nets round is not known.

.. image:: r50b_congestion.png

The picture (``flow/congestion.py`` on r50b's guides, darker for more
guides a gcell) shows the middle stack empty and the east column the
darkest part of the block.

The Metal4 adjustment over the macros' inside is not the cause. A global
route of the same database without it (diagnostic, 3 threads, not a flow
stage) raised Metal4's resources from 536,690 to only 536,992 and left 787
nets over 400 um. A probe that set the adjustment to 0.5 instead of 1.0
reported 142,343,283 Metal4 resources and was stopped as invalid.

The rows leave no vertical routing but TopMetal1 over 1,600 um of the
block's width, and that is a limit of the floorplan.

Routing of r50b (r52)
=====================

r52 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a clone
of main at 22d6908 whose build folder holds r50's databases up to the
clock tree and r50b's global route database, so the run starts at
detailed routing.

Detailed routing did not start with timing nearly met. The setup limit is
on the pending list with three attempts, and a routed database is needed
for the ECO stage and the sign-off of the mended RTL, so the better of the
two global route databases was routed.

Detailed routing started at 15:58 and was stopped at 18:29 in its
iteration 9, because at that pace it could not end, nor the ECO stage
run, within the working period, and a stopped router leaves no database.

=========  ==========  =====================
iteration  violations  report written at
=========  ==========  =====================
0          61,148      .
1          23,361      16:39
3          6,211       17:12
5          2,523       17:31
8          1,572       18:02
=========  ==========  =====================

Run r49 (the RTL before the mends) had 546 violations after iteration 9
and r46 462. Of r52's 1,572 after iteration 8, 1,179 are shorts and 363
spacing violations, on Metal4 (617), Metal5 (418) and Metal2 (368). They
lie over the east half of T1's word B, over two bands of T2's word B (x
about 950 to 1,000 um and 1,400 to 1,480 um) and at x 160 um in T1's
word A, where nets cross the macros in the gaps of their Metal4 supply
bars and between the Metal5 stripes of the macro grid. So the crossings of
the middle stack are what the router spends its time on as well.

.. image:: r52_drc_iter8.png

The map (``flow/drc_map.py`` on the iteration 8 report) draws the macros
in blue, the unit regions in green and the violations in red.

Not done
========

No routed database of the mended RTL exists, so neither the ECO stage
nor a sign-off of it has run. The global route stage's repair is not fixed: both forms leave the frame
start or engine write paths 3 to 4 ns short after routing. The crossing
resource of the macro rows is the next thing to change, in the floorplan.
The scan shift, four-state and clock skew checks of the final netlist have
not been run on a layout of the mended RTL.
