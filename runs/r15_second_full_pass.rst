=========================================
r15: second full pass, current RTL
=========================================

The current RTL and the r12 floorplan with the crossbar rule, taken at 8
threads as far as detailed routing. Synthesis to global placement came from
the landing check of commit 0db5410 (same content stamps), and placement
and the clock tree ran on that commit. Global routing ran on 87af30d (10%
TopMetal1 reserve) and on b2feda5 (none), and each result went on to
detailed routing in a clean clone of its commit (a05bfc4 and b2feda5), with
the stages before it taken over by their content stamps.

Global route
============

With the routing reserves of r12 (55%, 20% and 5% on Metal2 to Metal4) the
router stopped on 93 of overflow, one or two horizontal tracks over in each
of the merge unit's densest gcells::

   Metal3    617291   361589   58.58%   4 / 0 / 14
   Metal5    916901   251348   27.41%   6 / 0 / 61
   Total    2469700   946025   38.31%  11 / 5 / 93
   [ERROR GRT-0116] Global routing finished with congestion.

A 10% reserve on Metal3 gives each 7.2 um gcell about 1.5 more horizontal
tracks. From the same clock tree database the router then ended without
overflow::

   Metal3    711944   384295   53.98%   0 / 0 / 0
   Total    2564353   919311   35.85%   0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 8428334 um

==========================================  ===========  ===========
Figure (fitted wire values)                 r12          r15
==========================================  ===========  ===========
cells after placement                       69,801       69,801
setup WNS after placement, ideal clocks     -0.049 ns    -0.049 ns
setup WNS after the tree                    -0.399 ns    -0.178 ns
setup TNS after the tree                    -1.4 ns      -1.1 ns
hold cells at the tree                      651          591
macro advance at slow                       0.46 to      0.48 to
                                            1.24 ns      1.13 ns
macro advance at fast                       not recorded 0.09 to
                                                         0.56 ns
global route overflow                       63           0
setup WNS after the global route stage      not reached  -2.465 ns
setup TNS after the global route stage      not reached  -611 ns
cells after the global route stage          not reached  74,575
==========================================  ===========  ===========

Overflow is gone, but 727 signal nets now have guides whose bounding box
exceeds their pins' by more than 300 um of half-perimeter, up to 2.8 mm.
They are the nets between the middle band and the two channels, which must
cross row T1 or T2. Only 618 of 744,268 guides lie on TopMetal1, the one
layer that can cross a macro vertically, so the router takes these nets
through the 30 um gap between the words, the west gap or the east column.
The worst path after the stage runs on one of them, from the sequencer to
PE2's left-open flag::

   1    1.316    0.687    0.514    7.370 ^ wire22286/X (sg13g2_buf_4)
   1    0.516    0.827    5.276   12.646 ^ wire22285/X (sg13g2_buf_4)
   ...
   -2.465   slack (VIOLATED)

The net from ``wire22286`` (1016, 1039 um) to ``wire22285`` (1002, 642 um)
has 231 guide boxes spanning x 0 to 2,066 um.

The router's own gcell grid shows why. Over a macro, Metal2 and Metal4 are
fully blocked, so TopMetal1 is the only vertical layer. A 7.2 um gcell holds
three TopMetal1 tracks at the 2.28 um pitch, and the 10% reserve rounded
that down to two, a third of the layer. Across T1 about 300 of TopMetal1's
701 tracks were free along one gcell row, yet only 28 guides crossed the
two words of T1 on it (102 in the east column). The router prices an edge by
its number of free tracks, so an idle edge with two tracks looks nearly
full, and during the 40 iterations that removed overflow a long detour came
out cheaper than a crossing. A trial of the other global router
(``-use_cugr``) from the same database cut the detours to 616 but left 5,820
of overflow on Metal4 beside the macros, so it was not taken further.

With no TopMetal1 reserve (three tracks per gcell), from the same clock tree
database:

==========================================  ===========  ===========
Figure (fitted wire values)                 10% reserve  no reserve
==========================================  ===========  ===========
overflow                                    0            0
wire length                                 8.43 m       7.85 m
TopMetal1 demand (router units)             7,710        16,924
nets detouring by over 300 um               727          401
longest detour                              2.77 mm      0.92 mm
setup WNS after the global route stage      -2.465 ns    -1.272 ns
setup TNS after the global route stage      -611 ns      -115 ns
hold WNS after the stage                    -0.396 ns    -0.148 ns
hold cells added by the stage               34           26
==========================================  ===========  ===========

Note that three tracks per gcell is more than TopMetal1's width and
spacing allow (1.64 + 1.64 um, about 2.2 wires per gcell), so the detailed
router has to spread crossings into neighbouring gcells over the macros.
The remaining 401 detours are nets that must cross a macro row where the
crossings are already taken. On the database without the reserve, 1,293
signal nets have cells both in the middle band and in a channel, and the
middle of their cells' x span lies mostly at the band's east end::

   x (um)    0   200  400  600  800  1000  1200  1400  1600  1800  2000
   nets     25    40   38   14   24   108    91   413   329   167    44

The middle band east of the row buffer (x 1,200 to 1,648 um) holds 2,573
cells (48,900 um2, 40% of that area): the four taps, the sequencer, the
crossings, and 2,251 unnamed gates and buffers. These serve every PE, so
each of their nets to a channel crosses T1 or T2 over word B. Fewer nets
crossing the rows is the fix at the cause, for example that logic held in
the east column where nothing blocks the vertical layers, and it is not
done.

Detailed routing
================

Detailed routing was started on both databases at 8 threads each, the one
with the reserve as a fallback and the one without as the candidate.
Neither converged in the time there was. Violations after each iteration::

   with the TopMetal1 reserve     56,790  25,467  24,449  6,870  3,670  2,913  2,309  2,071
   without                        56,380  25,074  24,095  6,821  4,197  3,777  3,243  2,920  2,648  2,333

The fallback was stopped after its eighth iteration, to free the cores, and
the candidate was still running, at about 2,100 violations in its eleventh
iteration, when this record was written. Each late iteration took 12 to 14
minutes and removed only about a tenth of the violations, where r07's
whole detailed route took 90 minutes. The violations lie on the vertical
layers and on the horizontal layers beside them, not on TopMetal1::

   Viol/Layer      Metal2 Metal3 Metal4   Via4 Metal5 To..a1 To..l1
   Metal Spacing      300     15    167      0     71      0     23
   Short              764    355    699      0    489      3     20

That fits the detours. The nets that cannot cross a macro row crowd
Metal2 and Metal4 in the gaps and at the row ends. No routed database,
ECO, extraction or sign-off came from this run, and the next step is the
cause above, fewer nets crossing the rows, judged at global routing by
the detour count before detailed routing starts again.

.. image:: r15_congestion.png
