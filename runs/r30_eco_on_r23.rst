=====================================
r30: the ECO stage on r23's routes
=====================================

What was run
============

The ECO stage (``make eco``, ``flow/ccl/eco.tcl``) on run r23's routed
database, in clones of commit 333910e whose build folders were seeded with
r23's databases (their stage stamps equal the flow's, so make went straight
to the ECO stage). Five forms of the stage's functional pass were run; each
started from the same extraction (ECO_PASS=start) and the same figures:
setup -2.212 ns (TNS -803.4 ns, 1,967 failing endpoints on the flow's own
extraction scaled 1.12 at slow), hold -0.184 ns at fast.

.. list-table::
   :header-rows: 1
   :widths: 8 40 16 8 28

   * - Form
     - Repair
     - Cells
     - Nets routed again
     - Detailed routing: violations after each iteration
   * - r30a
     - The stage as it was (commit 333910e): setup by sizing and pin swaps
       on the extracted wires (-0.605 ns), then sizing, swaps and buffers on
       placement estimates (+0.047 ns on those estimates), electrical, hold.
     - 184 added, 644 resized
     - 1,831
     - 10,247, 4,456, 4,108, 2,318, 1,887, 1,719, 1,596, 1,575, 1,482;
       iteration 9 ran 27 minutes without ending and was stopped (12
       threads, about 3 cores busy).
   * - r30b
     - r30a with global routing's reserves and macro adjustments set again
       for the incremental global route, and a violation report after every
       iteration.
     - as r30a
     - 1,831
     - The same counts as r30a (10,247, 4,456, 4,108); stopped.
   * - r30c
     - No setup repair: electrical (repair_design on estimates, 3 buffers;
       16 drivers over a limit on the extracted loads buffered) and hold
       (9 buffers, -0.184 to +0.032 ns on estimates).
     - 102 added, 5 resized
     - 221
     - 2,506, 819, 743, 376, 195, 156, 89, 72, 72, 3, 3, 0: routed after
       12 iterations, about an hour at 5 threads. The antenna check then
       found 1 net; after its diode the router had 157, 35, 45, 37, 37, 1
       and 0 violations. Own extraction after the pass: setup -1.565 ns
       (TNS -772.6 ns, 1,813 endpoints), hold +0.039 ns at slow and
       +0.026 ns at fast, 4 slew and 2 load misses at slow. Stopped in its
       shift pass.
   * - r30d
     - Setup by sizing alone on the extracted wires, with the 8,764 cells in
       the box x 1,600-2,000, y 650-1,150 um left as they are (-2.212 to
       -1.516 ns, TNS -211 ns); then electrical and hold as r30c; reserves
       set again as r30b.
     - 105 added, 785 resized
     - 1,630
     - 6,681, 2,069, 1,910, 399, 290, 151, 118, 108, 103, 74, 49, 35, 9, 3,
       3, 3, 0: routed after 17 iterations, about an hour at 7 threads. The
       antenna check then found 4 nets; after their diodes 353, 80, 66, 48,
       37, 37, 4, 4, then 3 for 27 iterations, 6, 6, 6, 6, 5, 4, 4 and 0.
       The shift pass added 3 hold buffers and a load buffer and routed its
       8 nets to 0 in 4 iterations.
   * - r30e
     - The form now in the flow: r30d without the reserves set again (they
       changed nothing in r30b).
     - 105 added, 785 resized
     - 1,630
     - 6,681, 2,069, 1,910 after iterations 0 to 2, as r30d; stopped there.

Where the rerouting stalls
==========================

The violation report after iteration 2 of r30b (flow/drc_map.py):

.. image:: r30_eco_drc_iter2.png

(4,108 violations: nearly all in and beside the merge region's west edge
between rows T1 and T2, x about 1,650 to 1,850 um and y 750 to 1,050 um,
the same neck where r22's and r23's main routing stalled.)

The old form resized 644 cells and swapped pins on 224, most of them in the
merge unit, whose failing endpoints are 1,520 of the 1,857. In the crowded
band west of the merge region the larger cells leave less room for wires
that were already at the limit there, and the rerouted nets compete for
the same tracks. Setting global routing's reserves again for the ECO's
incremental global route (r30b) changed nothing, because 1,502 of the
1,831 nets keep their own guides. With no setup repair (r30c), 743
violations were left after iteration 2 (574 shorts and 163 spacing, 484 of
them on Metal2), again in the neck. Leaving the cells of that band at their
size (r30d) gives up 0.9 ns of the sizing gain (-1.516 against -0.605 ns)
and cut the violations after iteration 3 from 2,318 to 399; the routing
then ended at 0.

The antenna rounds stall in the same place, but end. In r30d, after the diodes for
4 nets, the 37 violations left lay over T1's east macro (x 1,550 to
1,650 um, y 900 to 1,050 um: Metal4 shorts to the macro's own supply
stripes and its obstruction) and in the neck.

Thread count
============

Detailed routing of r23's global route was started again at 8 threads
(r23: 7 threads): 36,688 and 18,295 violations after iterations 0 and 1,
the same as r23, and the run was stopped there. The router's result does
not depend on the thread count in these iterations.

The form in the flow
====================

``flow/ccl/eco.tcl`` now repairs setup by sizing alone on the extracted
wires, leaves the cells of the band x 1,600-2,000, y 650-1,150 um at their
size, then repairs electrical items and hold, and writes a violation report
after every routing iteration. Its repair on r23's routes (r30e) gave the
same figures as r30d: 8,764 cells kept, -1.516 ns after sizing, 105 cells
added, 785 resized and 1,630 nets routed again.

Figures after the stage
=======================

The stage's own report (``reports/eco.func.rpt`` and ``eco.shift.rpt``),
on its own extraction with sign-off's scaling, for r30d:

::

   database       corner  setup_wns  setup_tns  fails   hold_wns   hold_tns  fails   slew    cap fanout
   detail_route   slow       -2.212   -803.379   1857     -0.171     -1.073     14     41     16      2
   detail_route   fast        3.228      0.000      0     -0.184     -2.539     39      0      6      2
   eco_func       slow       -1.526   -259.398    819      0.039      0.000      0      0      1      0
   eco_func       fast        3.227      0.000      0      0.028      0.000      0      0      0      0
   (shift)  eco   slow        6.971      0.000      0      0.039      0.000      0      0      0      0
   (shift)  eco   fast        8.063      0.000      0      0.032      0.000      0      0      0      0

and for r30c (no setup repair), after its functional pass::

   eco_func       slow       -1.565   -772.603   1813      0.039      0.000      0      4      2      0
   eco_func       fast        3.229      0.000      0      0.026      0.000      0      0      1      0

Sizing outside the band takes TNS from -803 to -259 ns and the failing
endpoints from 1,857 to 819; the worst path (the four-PE sum, whose wires
run through the band) moves little. Hold, slew and load are repaired by
both forms. Sign-off of r30d's database is run r32.
