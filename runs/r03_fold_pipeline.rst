=====================================================
r03 and r04: pipelined fold, and its add stage timing
=====================================================

r03 is the RTL of commit 3414226: the table controllers serve crossbar
requests through a three-stage pipeline with a pending-write register, and
the fold engines keep four walks in flight. The bench run whole went from
22,466 to 5,804 fold cycles (budget 6,144), so every bench run passes. The
cost shows in synthesis:

==========================  ==========  ==========
Figure                      r02         r03
==========================  ==========  ==========
synthesized cells           36,104      46,788
flops                       7,164       8,818
cell area after scan        0.762 mm2   0.952 mm2
die                         2,135 x 1,425 um   2,252 x 1,501 um
placed cells                not kept    67,374
setup WNS, slow, func       -0.032 ns   -0.649 ns
setup TNS                   -0.206 ns   -6.150 ns
==========================  ==========  ==========

All twenty worst endpoints were ``u_table.pending_a`` bits of the fold's
addition. The path ran from the forwarding select through the conversion to
the folded format, which adds 512 times the strip number per pixel to the
sum of x, and then through the fold adder::

   Startpoint: u_pe[0].u_pe.u_table.stage2_forward$_DFFE_PP_
   Endpoint: u_pe[0].u_pe.u_table.pending_a[52]$_DFFE_PP_
   ...                                     -0.649   slack (VIOLATED)

Pass 1 rewrites every root in the folded format before pass 2 adds into it,
so the addition now reads the stored root as folded and the conversion
adder left the path (commit 3fad386, r04). r04 read -0.753 ns WNS but
-4.614 ns TNS: the worst endpoints moved to ``pending_b`` in PE 2, where the
select still fans out to 128 multiplexers through six buffer levels (1.4 ns)
ahead of the 30-bit sum of y. The select was then split into one flop per
word (r05).

Not run: clock tree, routing, hold, the fast corner.
