=========================================
r14: a region for the east strip (stopped)
=========================================

``make build/ccl/global_route.odb`` at 8 threads on commit 55e5ae1: r13
without the band region, keeping the region that holds the formatter, the
register file and the crossings in the 150 um strip along the east edge::

   region east: 2094.5-2244.5 x 11.3-1493.1 um, 2483 cells, 64027 um2, 28.8% of the region

Global placement diverged with its overflow stuck at 0.75::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

With six regions, the cells that belong to none of them (the sequencer, the
taps, the row buffer's interface and the logic shared between units) have
only the middle band and the opening beside the east ends of T1 and T2
left, and the placer could not spread them. The east strip region was
taken out again, which returns the floorplan to that of r12 with the
crossbar rule of r13. The overflow of r12 at the opening between the middle
band and the east column stays open.
