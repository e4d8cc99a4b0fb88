===================================================================
r46: detailed routing of the current flow, and the nets over row T1
===================================================================

Why
===

Run r45 (the power grid without via stacks in the opening east of the
macro rows, commit a9a0025) was stopped after iteration 9 of detailed
routing, unfinished. Main's flow had no routed result, so sign-off's
figures were still those of run r39.

Run
===

r46 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a clone
of main at 572a366, whose flow files are those of a9a0025 (the later
commit changed only records and documents). The build folder held r45's
stage databases up to the global route stage; their stamps hash the
stages' inputs, which had not changed, so make started at detailed
routing (07:53). The router repeats at a fixed thread count: iterations 3,
5, 7 and 9, the ones counted for r45, gave r45's counts exactly.

Detailed routing
================

Violation records of ``-output_drc`` per iteration, counted as in the
record of runs r43 to r45: all of them, Metal4 violations in row T1's
macros east of x 1,400 um, and those in the opening east of the rows
(x 1,649 to 1,800 um, y 850 to 1,050 um). r42 is the run before the grid
change.

============  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===
Iteration     1       2       3      4      5      7    9    10   11   12   13   14   15
============  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===
r46 all       15,071  14,792  3,921  1,820  1,200  746  462  344  250  162  126  126  109
in T1         163     196     180    173    176    151  133  124  120  96   96   96   64
opening       985     1,215   856    536    390    346  197  118  42   15   0    0    0
r42 all       15,285  14,962  4,176  2,061  1,251  911  686  .    .    216  .    121  stopped
============  ======  ======  =====  =====  =====  ===  ===  ===  ===  ===  ===  ===  ===

(A dot: not counted for r42.) Iterations 1 to 14 took 2 h 35 min
(08:19 to 10:28). The opening is clear from iteration 13 on, four
iterations earlier than in r42, so the grid change did what it was for.
What was left after iteration 15 lay in PE1's word B macro of row T1,
between x 1,500 and 1,650 um (picture below): 57 Metal4 shorts, 16 Metal5
shorts, 11 Metal5 and 8 Metal4 spacing violations, 9 Via4 cut spacing
violations, and 8 others, on 26 signal nets, nearly all against the
macro's own supply shapes.

.. image:: r46_drc_iter15.png

(Violations after iteration 15, ``flow/drc_map.py``; macros blue, unit
regions green; north is up, so row T1 is the second row from the top.)

Iterations 15, 16 and 18 took 30 to 37 minutes each (17 took 3 and 19
took 14), with one worker over T1's east end running most of that time,
as in r42 before it was stopped. Iterations 20 to 62 took 17 minutes in
all:

============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration     16   17   18   19   20   22   26   29   32   36   39   43   62
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
r46 all       92   174  118  63   48   23   18   13   6    5    3    2    2
in T1         37   38   47   28   22   11   9    9    0    2    0    0    0
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

Iteration 18 ended at 12:10, 19 at 12:24 and 62 at 12:41; the router
skipped iterations 63 and 64 and ended its search with 2 violations, both
Metal5 shorts to the ``VDD`` stripe of the macro grid on T1's top edge
(``net18926`` at x 1,471.1 um and ``net18436`` at x 1,473.98 um, y 1,008.58
to 1,010.58 um), the same kind of short that cost the ECO stage of run r41
its repair (``net19992``, x 1,497.5 um). r42 was stopped in its iteration
15 after a worker had run for over an hour; whether it would have come
down in the same way is not known.

The antenna check then found 34 nets over a ratio, and the first antenna
round (diodes and those nets routed again) began at 12:48 with 2,481
violations in its first pass. The stage writes its database only after
its antenna rounds.

The nets over T1's east end
===========================

The signal nets in those violations were looked up in r45's global route
database (the same as r46's), pins and guides:

- Most run from repair buffers just north of T1's top edge (y 1,026 to
  1,052 um, at x 1,400 to 1,555 um) either straight south across the
  macro to cells of the middle band at y 753 to 791 um, or south-east to
  repair buffers in the opening (x 1,664 to 1,718 um, y 939 to 977 um);
  a few run up and down the opening itself (for example net20065 from
  y 663 to 977 um at x 1,681 um).
- Over a macro, Metal1 to Metal4 are closed to them in global routing,
  Metal5 is open between the macro grid's Metal5 stripes (2 um wide,
  every 15 um), and TopMetal1 between the grid's stripes (5 um wide,
  every 37.8 um). Their guides go down the macro on TopMetal1 and step
  sideways on Metal5 over it: the TopMetal1 guides of these nets begin
  or end inside the macro (for example net18436: three TopMetal1 pieces
  at x 1,555 to 1,606 um, each 29 um long, joined by Metal5).
- The violations lie off those guides: shorts on the Metal4 between the
  macro's supply pins, against ``VDD`` and ``VSS``, and violations on
  Metal5 and Via4 beside the grid's stripes, which is where a net goes
  down from Metal5 to Metal4.

Counted on the guides of a first global route of r45's clock tree
database (probe, one thread, the stage's own reserves; the same demand,
891,305, as the stage's first route): 180 TopMetal1 guides end inside a
macro (more than 8 um from its edges), 102 of them in T1's word B macro and
60 of those east of x 1,500 um; 61 nets have TopMetal1 over T1's east end.
On this reading, the turns between Metal5 and TopMetal1 inside the
macro are where the router left its guides.

Probes: less Metal5 over the macros
===================================

Global routing only, on r45's clock tree database, one thread each, with
an added reserve on Metal5 over each macro's inside (8 um clear of its
edges, as the stage's Metal4 reserve). With the stage's constraints and
parasitics loaded, as in the stage, setup and hold at slow on global
route parasitics before any repair:

=================================  ========  =======  =================  =============  ========  ===================
Metal5 reserve over the macros     overflow  demand   TopMetal1 ends in  setup WNS/TNS  hold WNS  nets on TopMetal1
                                                      a macro (T1 east)  (ns)           (ns)      over T1's east end
=================================  ========  =======  =================  =============  ========  ===================
none (the stage as it is)          0         891,305  180 (60)           -2.570/-1,352  -0.371    61
90%, every macro                   0         898,867  51 (24)            -5.646/-1,175  -0.549    44
90%, east of x 1,491 um only       0         889,765  129 (30)           -2.521/-1,169  -0.511    53
=================================  ========  =======  =================  =============  ========  ===================

Without the constraints loaded (so not timed; this form's own route with
no added reserve has a demand of 885,780 and 230 ends in macros), a 100%
reserve over every macro overflowed by 2 (demand 926,336, 42 ends), and
80% routed with no overflow (895,207, 64 ends). A 30% Metal5 and a 34%
TopMetal1 reserve over the macros overflowed by 106, as the TopMetal1
reserve of run r15 did.

A Metal5 reserve over every macro cuts the turns to a third but costs the
worst path 3 ns: nets that ran along a row over its macros then go round.
Limited to the east 150 um of the word B macros, it halves the turns over
T1's east end (60 to 30) at no cost in setup before repair (TNS better by
183 ns), for 0.14 ns of hold, with a lower demand; it moves about 30 turns
west, to the east end of T1's word A macro (12 to 32) and the west end of
its word B macro (23 to 32), where r46 has no violation. None of the
probes has been through detailed routing, so none is in the flow.

r47: the reserve over the east end in the global route stage
============================================================

The last probe's reserve was written into a scratch copy of
``flow/ccl/global_route.tcl`` (the east 150 um of each macro that ends at
the rows' east end, 8 um clear of its edges, 90% on Metal5; four such
macros) and the whole global route stage was run on r45's clock tree
database, beside a control of main's stage, both at 2 threads. The control
gave r45's figures exactly (r45 ran at 12 threads):

=====================  =========  =========  ========  ========  ==========
global route stage     setup WNS  setup TNS  hold WNS  overflow  cell area
                       (ns)       (ns)       (ns)                (um2)
=====================  =========  =========  ========  ========  ==========
control (main)         -1.385     -306.3     -0.120    0         1,342,008
reserve, east end      -1.962     -249.9     -0.089    0         1,345,494
=====================  =========  =========  ========  ========  ==========

In the clk group the worst path improved to -1.19 ns, but the worst path
of all is now on ``apb_clk``: a register file read path whose net
``_43042_``, from a cell at (1,608, 858) um below T1's east end to one
in the opening at (1,680, 964) um, got a route east to the die's edge at
x 2,246 um and back (0.334 pF, 4.5 ns of slew at slow, after repair). The
straight way, over the east end of T1's word B macro, had lost its
Metal5, and the opening's Metal4 was still full, so global routing found
no overflow only by a 1.1 mm detour. The reserve moves the crossing nets'
demand into the opening, which is the cause that remains. It is not in
the flow.

Probe: wider guides for the ECO stage's second and third attempts
=================================================================

The ECO stage drops its whole functional repair when the router leaves a
violation after three attempts (run r41: one short of ``net19992``, a
net the ECO did not change, to the Metal5 supply stripe on the top edge
of PE1's word B macro). A scratch copy of ``flow/ccl/eco.tcl`` grew the
guides of the nets that are routed again by 15 um before the second
attempt and by 30 um before the third, and ran the functional pass on
r39's routed database at 3 threads (the case of r41). The repair was the
same as r41's (79 cells added, 413 resized, 987 nets routed again, 834 in
their own guides); the first attempt ended with 1 violation, and both
later attempts, in the wider guides, ended with the same short at the
same place (x 1,497.5 um, y 1,008.6 um, Metal5). The stage again wrote
"ECO NOT APPLIED". The change is not kept; the weakness stays listed.

State
=====

At the end of the working period r46's detailed routing stage was in its
first antenna round (see the run table for the last count). It is
stopped with the period. So there is no routed database of the current
flow yet, and no sign-off of it; the ECO stage and sign-off were not
reached.

Next
====

- Run r46's flow to its end in a working period that can hold it: from
  the global route stage, about 4 h 50 min of detailed routing at 12
  threads (07:53 to 12:41 here, before the antenna rounds), then the ECO
  stage (about 2 h) and sign-off.
- The two Metal5 shorts on T1's top edge are the kind that the ECO stage
  cannot reroute (run r41); wider guides did not help (probe above). Both
  nets cross T1's east end, whose crossing demand (repair buffers north
  of T1 and in the opening, record of runs r43 to r45) is the cause left;
  a change that lowers it without detours is judged at global route.
