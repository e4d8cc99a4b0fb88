===========================================================
r43 to r45: the routing hotspot east of PE1's row T1
===========================================================

Why
===

Detailed routing of run r42 (the first routed run of the crossbar region
and the split clock leaves) came down to 121 violations after iteration
14 and then stalled, with one worker on the east end of PE1's word B
macro for over an hour. The run had to be stopped, so main's flow had no
routed result.

Reading r42
===========

The per-iteration reports of r42 were counted in three places: Metal4
violations inside row T1's macros east of x 1,400 um, violations in the
opening east of the rows (x 1,649 to 1,800 um, y 850 to 1,050 um), and
all of them.

==============  ======  ======  =====  =====  =====  ===  ===  ===
Iteration       1       2       3      4      5      9    12   14
==============  ======  ======  =====  =====  =====  ===  ===  ===
all             15,285  14,962  4,176  2,061  1,251  686  216  121
in T1's macros  199     152     165    165    173    146  83   83
opening         944     1,175   937    683    504    390  86   1
==============  ======  ======  =====  =====  =====  ===  ===  ===

(The counts are violation records of ``-output_drc``; the router's own
totals per iteration are a little different in the first two.)

The router cleared the opening, but only by taking 18 nets into the
Metal4 gaps between the supply stripes of PE1's word B macro beside it,
where 83 shorts to those stripes (``VDD``, ``VSS``) stayed from iteration
12 on. The macro's signal pins are Metal2 rectangles on its pin edge; its
Metal4 is supply stripes and obstructions every 5.6 um over its whole
height, and global routing gives Metal4 no capacity there.

The 18 nets run between the opening and PE1's table pin edge or the
middle band. Global routing had left the opening at its Metal4 capacity:
13 to 14 nets per 7.2 um routing cell on Metal4 at y 950 um, against 15
tracks less the 10% reserve (guide count on r42's guides), and TopMetal1
at its 3 tracks a cell. The whole east column is about as full on Metal4
at y 700 to 1,050 um, but only the opening is packed with cells:

=========================  =======================================================================
r42, stage                 cell density in 50 um squares at x 1,650 to 1,750 um, y 850 to 1,000 um
=========================  =======================================================================
after global placement     43 to 68%
after the placement stage  86 to 101%
=========================  =======================================================================

In a 100 x 150 um window there, the placement stage added 301 wire
buffers (4,509 um2, 30% of the window), 47 fanout buffers and 13
max-length buffers. They sit on the nets from PE1's table pin edge
(x 1,400 to 1,600 um, y about 1,050 um) to the merge unit and crossbar
logic at x 1,750 to 1,900 um, y 700 to 900 um, whose straight lines cross
the opening. The opening is the only free area east of the middle band
between the rows' east end and the merge region.

.. image:: r42_drc_iter14.png

(r42's violations after iteration 14, in red; macros in blue, regions in
green.)

r43: Metal4 blockages over the macros
=====================================

The first fix kept the detailed router off Metal4 over each macro with a
blockage over its footprint while the router runs (commit da598fa). It
ran on r42's global route database at 12 threads, with the same guides.

===================  ======  ======  =====  =====  =====
Iteration            1       2       3      4      5
===================  ======  ======  =====  =====  =====
all, r42             15,285  14,962  4,176  2,061  1,251
all, r43             15,218  14,973  4,687  2,391  1,615
in T1's macros, r43  102     168     199    181    185
opening, r43         946     1,218   989    765    653
===================  ======  ======  =====  =====  =====

The router still put wires there: 89 to 101 of the violations of each
iteration were shorts to the blockage itself, next to the shorts to the
supply stripes. A blockage is one more cost to the router, not a wall,
and the nets had nowhere else to go. The run was stopped after iteration
5, and the blockage was taken out again (commit 8e25a31). The cause
lies in the opening.

.. image:: r43_drc_iter5.png

(r43's violations after iteration 5.)

r44: padding and a Metal4 reserve in the opening
================================================

Two changes, both in the opening's box (``flow/ccl/opening.tcl``: from
the rows' east end plus the 10 um halo to the merge region, and from row
T2's south edge to row T1's north edge, with the halo; 1,659.0 to
1,749.0 um by 489.0 to 1,020.9 um), commit a7f3555:

* The placement stage legalized every cell in the opening with two sites
  of padding on each side, after the electrical repair and after the
  setup repair (1,662 cells after the repair).
* Global routing kept 20% of Metal4 in the opening instead of 10%, about
  19 tracks across its 90 um, as many as the 18 nets the router moved
  into the macro in r42.

A first form of the padding (a placement blockage over the opening during
global placement) stopped global placement: the placer counted the
blockage as fixed area in every region, and the crossbar's small region
diverged (GPL-0305). An empty placement region instead diverged at once
(GPL-0304). Moving the cells that the repair had put over a macro to the
macro's nearer long edge moved 3,014 cells but left the opening as full
as before (295 wire buffers), since the repair had put the buffers into
the opening itself; that form was dropped after the placement stage.

===============================================  ================  ================
After the placement stage                        r42               r44
===============================================  ================  ================
density, x 1,650 to 1,750 um, y 850 to 1,000 um  86 to 101%        64 to 92%
cells in the 100 x 150 um window                 13,514 um2 (90%)  11,081 um2 (74%)
wire buffers in the window                       301               204
setup WNS / TNS (ns)                             -0.170 / -7.7     -0.186 / -18.4
===============================================  ================  ================

The padding moved 445 mm of cells in all (6.3 um on average over the
block, 198 um at most) as rows shifted, and the surplus went into the
merge region's west edge. Global routing then overflowed, so the stage
stopped. Each change was also routed alone, global routing only, on the
clock tree stage's database (probe runs, 12 threads):

========================================  =======  ========  ======================================
First global route                        demand   overflow  where
========================================  =======  ========  ======================================
r42 (neither change)                      903,394  0
r44 padding alone                         953,558  82        T1's east end and x 1,800 um
r42 placement, 20% Metal4 in the opening  957,325  302
r44 (both changes)                        975,694  396       x 1,600 to 1,800 um, y 850 to 1,050 um
========================================  =======  ========  ======================================

The opening and its surroundings have no spare capacity for global
routing to move nets into, and padding only pushed the cells, and their
wires, into the next columns. Both changes were taken out again.

r45: no via stacks in the opening
=================================

The opening holds two TopMetal1 stripes of the power grid (VSS at
x 1,690.78 um and VDD at 1,728.58 um). Each reaches the Metal1 rails of
its net through a stack of five vias, 4.8 um wide, at every other row,
with a Metal5 pad: every 7.56 um along the stripe, which closes about ten
Metal2 and ten Metal4 tracks under it over the whole height. The power
grid stage now takes the stacks (844 via and pad shapes) out of the
opening's box after the grid is built (commit a9a0025); the stripes pass
over it, and its rails take their supply from the stacks east of it (up
to about 150 um away) and, at the middle band's height, west of it too.
The drop is left to sign-off's IR check, which has not run on it yet.

Stages up to the floorplan came from r42's build; the grid and every
later stage ran at a9a0025, 12 threads.

===================================================  =============  =============
                                                     r42            r45
===================================================  =============  =============
placement: setup WNS / TNS (ns)                      -0.170 / -7.7  -0.170 / -7.7
first global route: Metal4 resource                  535,351        536,690
first global route: demand, overflow                 903,394, 0     891,305, 0
Metal4 nets across y 950 um in the opening (guides)  193            210
after the global route stage: setup WNS (ns)         -2.856         -1.385
setup TNS (ns)                                       -220.3         -306.3
hold WNS (ns)                                        -0.292         -0.120
===================================================  =============  =============

Global routing used the freed tracks: 17 more nets cross the opening at
y 950 um, from detours elsewhere (the demand fell by 12,089). A 20%
Metal4 reserve in the opening on top of the change took 4,117 resource
units where the stacks had freed 1,339, and overflowed by 148 (probe run
on r45's clock tree database), so it was not used.

Detailed routing of r45 started at 12 threads from this database, in the
same clone (``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record``), and
was stopped after iteration 9, unfinished. Violation records per
iteration, counted as for r42:

===================  ======  =====  =====  ===  ===
Iteration            1       3      5      7    9
===================  ======  =====  =====  ===  ===
all, r42             15,285  4,176  1,251  911  686
all, r45             15,071  3,921  1,200  746  462
in T1's macros, r42  199     165    173    173  146
in T1's macros, r45  163     180    176    151  133
opening, r42         944     937    504    433  390
opening, r45         985     856    390    346  197
===================  ======  =====  =====  ===  ===

Up to iteration 9, r45 has fewer violations than r42 at every
iteration shown from the third on, and the opening clears faster; the
Metal4 violations in T1's macros come down more slowly and are not yet
below r42's plateau of 83. Whether the router now finishes without the
macro shorts is open until a run routes to the end.

.. image:: r45_drc_iter9.png

(r45's violations after iteration 9.)

Next
====

Route r45's global route database to the end (about 3 h 20 min at 12
threads) and run the ECO stage and sign-off on it, with signoff ir on the
grid without the opening's stacks. If the Metal4 shorts in T1's macros
stay, the nets that cross the opening need fewer bends at T1's east end:
the wire buffers that the repair puts on the line from PE1's table pin
edge to the merge unit decide where those nets turn.
