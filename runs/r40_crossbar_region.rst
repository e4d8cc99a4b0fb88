========================================
r40: a placement region for the crossbar
========================================

Why
===

Run r38's 816 failing setup endpoints were classified by the positions of
their paths' cells (an OpenSTA session on r38's final database with its
extracted wires; worst path per endpoint). 757 end in the merge unit. The
four merge engines stand along the east column next to their own PEs'
table ports (engine 0 at y about 1,300 um, engine 1 980, engine 2 510,
engine 3 190), and the largest classes run from an engine's request
register through the crossbar's arbiters and back to an engine within
one cycle: engine 1's ``write_label`` to its own ``write_data`` (250
endpoints, worst -1.072 ns), to engine 3 (185) and to engine 0 (134).
The arbiters, left to the merge region, sat in the column's south half
(y 270 to 600 um), so the worst of those paths ran 1.6 mm up and down the
column. Every engine's ready is an OR over the four arbiters, so the
loop is shortest with the arbiters at the middle band's height. A second
class, the tables' response tags into the engines (171 endpoints, the
worst path, -1.539 ns), does not pass the arbiters.

The change gives the arbiters' cells (292 cells, 3,720 um2, found by the
floorplan script's ownership rule) a region of their own. It was reviewed
before its first placement; the findings are in the design review,
section Crossbar region.

What was run
============

From run r34's synthesized and scan-stitched netlist (the same RTL), the
floorplan to the global route stage at 6 threads, each trial beside a
control of main's flow at commit 8c0291d on the same netlist and thread
count.

==================  ==========================  ========  ========  ========
run                 crossbar box (um)           placed    tree      global
                                                WNS/TNS   WNS/TNS   route
==================  ==========================  ========  ========  ========
control             none                        -0.086    -0.544    -2.082 /
                                                / -1.7    / -11.1   -499.8
r40a                x 1,749-1,869,              -0.433    -0.481    74
                    y 718-790 (west side)       / -44.6   / -7.4    overflows
r40b                x 1,974.5-2,094.5,          -0.170    -1.004    -2.000 /
                    y 718-790 (east side)       / -7.7    / -9.0    -366.5
==================  ==========================  ========  ========  ========

(setup WNS and TNS in ns at slow on the flow's own estimates.)

r40a: global placement filled the box to 93.7% (the merge region's cells
are placed into it too), and global routing ended with 74 overflows, 7
horizontal and 10 vertical at most in a cell, all between x 1,634 and
1,886 um and y 590 and 950 um: the band where the channels, the middle
band and the east column meet, which r35's congestion picture already
showed as the fullest. Wire length 8,825,493 um against the control's
8,168,443. The box drew the arbiters' wires into that band.

r40b: the box against the merge region's east side. Global routing ended
with no overflow and 8,325,036 um of wire (+1.9%). After the stage's
repair: setup -2.000 ns and TNS -366.5 ns against -2.082 and -499.8 for
the control, hold -0.362 ns against -0.390 (both repaired later), 74,393
cells against 74,357. The worst path of both is still the four-PE sum into
the formatter's ``buffer_word1`` (-2.08 ns in the control, -1.92 ns in
r40b), which the ECO stage's driver buffering takes up (r38: 13 endpoints
at -0.618 ns at sign-off); in r40b a response-tag path into engine 0's
``region_dropped`` comes first, at -2.000 ns.

.. image:: r40_congestion.png

(global routing demand of r40b; the box shows as the darker patch on the
east column's right side at the middle band's height.)

r40c
====

With r40b's box, the merge region was made as tall as its cells need at
its r40b density (56%) and as wide as the column allows, from the macro
rows' east end (x 1,659 to 2,094.5 um, y 170 to 1,342 um instead of the
column's full height), so that the four engines stand closer together.
Placement read -0.683 ns (TNS -70.7 ns), the clock tree stage -1.903 ns
(TNS -31.5 ns, worst inside engine 0's gathered additions), and global
routing ended with 391 overflows (272 of them on Metal5) and 10,063,231
um of wire, 23% more than the control, between x 1,600 and 1,850 um and
y 800 and 1,150 um, where the shortened merge region met the PE regions'
reach into the column. Not kept.

Why the response class stays
============================

In run r39 (the clock tree of commit a8bc90c), 251 of the 623 failing
endpoints start at PE1's response tag register ``xb_rsp_payload[78]``;
the worst path (-1.430 ns) runs from it at y 1,024 um to the response
multiplexing at y 700 to 780 um, up to y 1,240 um, back to y 780 um and up
to engine 0's ``region_dropped`` at y 1,331 um. Each engine takes
responses from all four tables, whose ports lie 1.06 mm apart along the
column, in the same cycle as its ready and its area comparison; 344
endpoints start at the engines' ``write_label`` registers (worst -0.947
ns), the class that the crossbar region addresses. Placement regions can
shorten the loops but not the distance between the table ports.

Result
======

Kept: r40b is the floorplan of main from this commit, judged at the global
route stage only: TNS down by 27% and the worst path up by 0.08 ns, with
no overflow. Its detailed routing and sign-off have not been run. The
region check now expects six regions and was seen to fail on the
control's five-region database. The response-tag class is not touched;
holding each table's response registers at the east end of its PE region
is the next candidate (design review, X10).
