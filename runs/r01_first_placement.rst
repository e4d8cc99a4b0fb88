=====================================
r01: first synthesis and placement
=====================================

RTL at commit 1c9984a (merge queue depth 16), flow scripts as then in the
working tree. Stage reached: detailed placement, ideal clocks, slow corner,
func mode.

The first synthesis gave 36,357 cells without ABC's buffers (38,761 with
them), 7,164 flops and 0.763 mm2 of cells beside 0.896 mm2 of macros. The
floorplan sized the core from that area for 56% at the first placement:
2,135.5 x 1,425.1 um, aspect 1.499.

Placed timing missed the target of -0.43 ns::

   u_pe[3].u_pe.u_table.buffer_a[35]$_SDFFCE_PP0P_/D    8.07    9.08   -1.01 (VIOLATED)
   u_pe[3].u_pe.u_table.buffer_a[34]$_SDFFCE_PP0P_/D    8.06    8.97   -0.91 (VIOLATED)

(the lines above are from the re-run on the same RTL with denser placement;
the first run read -0.614 ns). Every violating endpoint sat in a table's
update add stage. The path ran from the update label through the compare
with the write buffer's label, then into the select of 128 forwarding
multiplexers and the 27- and 28-bit adders. The buffer cannot change between
an update's capture and add cycles, so the compare moved one cycle earlier
into a flop (commit 93efd1d). Forcing that flop to 0 fails seven bench runs,
so the forwarding stays covered.

=========================  ==========  ==========
Figure                     r01         r02
=========================  ==========  ==========
synthesized cells          36,357      36,104
placed cells               49,757      not kept
utilization, placed        59.5 %      not kept
setup WNS, slow, func      -0.614 ns   -0.032 ns
setup TNS                  -6.562 ns   -0.206 ns
=========================  ==========  ==========

r02 also raised the placement density target to 0.80, which read 0.55 ns
better than 0.70 with no global-route overflow. Not run in either: clock
tree, routing, hold, the fast corner.
