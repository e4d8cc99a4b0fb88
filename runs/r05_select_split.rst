===============================================
r05: placed timing within 5% of the period
===============================================

RTL of commit 44efe6c, flow of commit d02d257. The forwarding select of the
table's fold stage drove 128 multiplexers through six buffer levels
(1.4 ns) in r04. It is now one flop per 64-bit word. The word B flop has a
reset only so that synthesis keeps the two apart.

==========================  ==========  ==========
Figure                      r04         r05
==========================  ==========  ==========
synthesized cells           46,513      46,642
placed cells                67,103      67,258
utilization, first / placed 56.0 / 61.6 %   56.0 / 61.6 %
setup WNS, slow, func       -0.753 ns   -0.319 ns
setup TNS                   -4.614 ns   -1.674 ns
==========================  ==========  ==========

The remaining worst paths are the same fold additions, now dominated by the
30-bit sum of y, which synthesis maps as a chain of AOI stages::

   u_pe[2].u_pe.u_table.pending_b[53]$_DFFE_PP_/D    8.08    8.40   -0.32 (VIOLATED)
   u_pe[2].u_pe.u_table.pending_a[52]$_DFFE_PP_/D    8.08    8.38   -0.31 (VIOLATED)
   u_pe[2].u_pe.u_table.pending_b[52]$_DFFE_PP_/D    8.09    8.35   -0.27 (VIOLATED)

The next fix is in the RTL: split the fold addition over two cycles (the
pending-write register already gathers adds into one root), or precompute
the carry of the low half. The floorplan check passed all 30 of its targets
on this placement. The picture is r05_place.png: the nine macros, the placed
cells and the TopMetal1 stripes in blue.

Not run: clock tree, routing, hold, the fast corner, IR drop.
