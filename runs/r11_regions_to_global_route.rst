=================================================
r11: merge region and review fixes, to global route
=================================================

``make signoff`` at 8 threads in a clean clone of commit 77478e9 (the frozen
RTL of r07, with the floorplan, clock and flow changes of r10 and the fixes
of the floorplan review, F1 to F5 in the design review). It stopped at
global routing on overflow, and the steps after it did not run.

Two faults of r10's flow showed first and were fixed before this run:
timing-driven global placement stopped in its virtual buffering
(``[CRITICAL RSZ-2008] buffering pin _73773_/Y: wire step options empty``)
with the fitted wire values and with the platform's alike, so placement is
now wirelength-driven; and the macro branch's taps could lie on the
``apb_clk`` tree, which left a macro without a clock check, so taps are now
taken only from the ``clk`` trunk.

Floorplan, from the floorplan log::

   floorplan: 84 registers on the row buffer's pins stay free
   region pe1: 10.1-1749.0 x 1010.9-1191.5 um, 7736 cells, 162017 um2, 51.6% of the region
   region merge: 1749.0-2094.5 x 11.3-1493.1 um, 11574 cells, 194388 um2, 38.0% of the region

The placement (``runs/r11_place.png``) fills each PE region evenly at the
density of 0.70 and keeps the merge unit in the east column. The middle
band east of the row buffer, which r10 filled with merge cells, now holds
only the crossbar logic that the regions leave free.

========================================  ===========  ===========
Figure (fitted wire values)               r10          r11
========================================  ===========  ===========
cells after placement                     61,952       63,448
setup WNS after placement, ideal clocks   -0.068 ns    -0.089 ns
setup WNS after the tree's setup repair   +0.002 ns    +0.002 ns
hold cells at the tree                    831          726
setup WNS after the hold repair           -1.295 ns    -1.288 ns
macro advance at slow                     0.13 to      0.36 to
                                          1.03 ns      1.24 ns
global route overflow                     296          127
global route wire length                  7.79 m       8.24 m
========================================  ===========  ===========

The tree's setup repair met timing, and the hold repair that follows it
took the worst path back to -1.288 ns, on PE0 word B's data pins::

   u_pe[0].u_pe.u_table.u_word_b.u_macro/A_DIN[10] (RM_IHPSG13_1P_256x64_c2_bm_bist)   11.53   12.80   -1.27 (VIOLATED)

That macro got the smallest advance (0.36 ns against the planned 0.7), so
its data pins needed the most delay for hold, on paths that had no setup
slack to give. The measured rounds of the macro branch did not converge:
after three rounds the advances still spread from 0.36 to 1.24 ns at slow::

   u_pe\[0\].u_pe.u_table.u_word_b.u_macro          slow      2.753     3.109     0.356
   u_pe\[3\].u_pe.u_table.u_word_b.u_macro          slow      2.211     3.452     1.241

Global routing stopped with 127 of overflow (Metal5 67, Metal4 31, Metal3
15), and a second global route of the same tree with lower reserves (55%,
20% and 5% on Metal2 to Metal4) left 62. Both gather where the middle band
opens into the east column (x 1,600 to 1,900 um, y 600 to 900 um), on the
engines' write data and the tables' response payloads: the crossbar logic
that feeds both a PE and the merge unit was free, and the only free space
beside the east ends of the regions is that opening. The next run puts that
logic into the merge region and keeps the lower reserves. No detailed
routing was started. The tree's hold repair and the convergence of the
macro branch stay open.
