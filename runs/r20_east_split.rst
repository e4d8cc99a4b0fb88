==========================================================
r20: nets from the east column split at the rows' east end
==========================================================

Commit 795c7d0, from r15's synthesis, scan, floorplan and global placement
(same content stamps). Placement, the tree and global routing at 8 and 7
threads, detailed routing at 14 threads.

The change. At placement, before the port buffers and repair_design, each
net driven from the east column with loads north of the middle band and
south of it gets one sg13g2_buf_4 for each side, placed 40 um east of the
rows (``split_east_nets`` in flow/ccl/place.tcl). 257 nets were split. The
band keeps its rows (the floorplan of r15; see runs/r17_band_cut.rst).

Figures
=======

==========================================  ===========  ===========
Figure (fitted wire values)                 r15          r20
==========================================  ===========  ===========
setup WNS after placement                   -0.049 ns    -0.086 ns
setup WNS after the tree                    -0.178 ns    -0.544 ns
setup TNS after the tree                    -1.1 ns      -10.6 ns
hold cells at the tree                      591          577
repair wire buffers in the band east of     700          370
the row buffer, after placement
global route overflow                       0            0
wire length                                 7.85 m       7.73 m
nets detouring by over 300 um               401          296
setup WNS after the global route stage      -1.272 ns    -1.092 ns
setup TNS after the global route stage      -115 ns      -43.6 ns
hold WNS after the global route stage       -0.148 ns    -0.059 ns
cells after the global route stage          74,610       73,500
==========================================  ===========  ===========

The tree's report is worse than its repair: the repair ended at +0.001 ns,
and the hold cells' legalization then moved merge-unit gates (a nand4_1
driving 64 fF at 1.16 ns of slew). The worst path after global routing
starts at a PE1 statistics flop (sdfrbpq_1 driving 0.306 pF) and ends in
the formatter.

The detours left are mostly the sequencer's outputs to the PEs, which must
cross T1 or T2. 234 nets cross T1 on TopMetal1, at most 55 guides in any
200 um of the row, where that layer has about 70 free tracks, so the router
still prefers a way round through the east column for some of them (for
example ``pe_next_fg[1]``, which runs along Metal5 to x 2,080 um and back).

Detailed routing (stopped)
==========================

Violations after each iteration, at 14 threads::

   r20     58,689  26,064  24,950  8,041     (iterations 0 to 3, about 50 min)
   r15     56,380  25,074  24,095  6,821     (8 threads)
   r07     31,281   9,010   8,258    703     (8 threads; routed in 90 min)

At iteration 3 the violations were shorts on Metal2 (2,648), Metal3
(1,129), Metal4 (1,256) and Metal5 (1,230), and spacing on Metal2 (1,235).
The run was stopped there: it followed r15, which had not converged.
r07's global route carried much less on Metal2 (demand 112,077 against
148,679 here) under 65% and 30% reserves on Metal2 and Metal3, against 55%
and 10% now. The lower reserves came from the merge unit's region, where
20% on Metal3 overflowed (r15). A global route of this clock tree
database with 65% on Metal2 and 15% on Metal4 and Metal5 overflowed by 41
(run r20b, 10 horizontal and 2 vertical at most), and the merge unit's
cells fill 79% of their region against a placement density of 70%. The
next run widens that region and raises the reserves.

.. image:: r20_congestion.png
