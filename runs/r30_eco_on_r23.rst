=====================================
r30: the ECO stage on r23's routes
=====================================

What was run
============

The ECO stage (``make eco``, ``flow/ccl/eco.tcl``) on run r23's routed
database, in clones of commit 333910e whose build folders were seeded with
r23's databases (their stage stamps equal the flow's, so make went straight
to the ECO stage). Four forms of the stage's functional pass were run; each
started from the same extraction (ECO_PASS=start) and the same figures:
setup -2.212 ns (TNS -803.4 ns, 1,967 failing endpoints on the flow's own
extraction scaled 1.12 at slow), hold -0.184 ns at fast.

=======  ==========================================  ======================  ===========  ==========================================
Form     Repair                                      Cells                   Nets routed  Detailed routing, violations after each
                                                                                          iteration
=======  ==========================================  ======================  ===========  ==========================================
r30a     the stage as committed: setup by sizing     184 added, 644 resized  1,831        10,247, 4,456, 4,108, 2,318, 1,887, 1,719,
         and pin swaps on the extracted wires                                             1,596, 1,575, 1,482; iteration 9 ran 27
         (-0.605 ns), then sizing, swaps and                                              minutes without ending and was stopped
         buffers on placement estimates (+0.047 ns                                        (12 threads, about 3 cores busy)
         on those estimates), electrical, hold
r30b     r30a with global routing's reserves and     as r30a                 1,831        the same counts as r30a (10,247, 4,456,
         macro adjustments set again for the                                              4,108); stopped
         incremental global route, and a violation
         report after every iteration
r30c     no setup repair: electrical (3 buffers,     102 added, 5 resized    221          2,506, 819, 743, 376, 195, 156, 89, ...
         16 drivers buffered on extracted loads)
         and hold (9 buffers, -0.184 to +0.032 ns
         on estimates)
r30d     setup by sizing alone on the extracted      105 added, 785 resized  1,630        6,681, 2,069, 1,910, 399, ...
         wires, with the 8,764 cells in the box
         x 1,600-2,000, y 650-1,150 um left as they
         are (-2.212 to -1.516 ns, TNS -211 ns);
         then electrical and hold as r30c
=======  ==========================================  ======================  ===========  ==========================================

Where the rerouting stalls
==========================

The violation report after iteration 2 of r30b (flow/drc_map.py):

.. image:: r30_eco_drc_iter2.png

(4,108 violations: nearly all in and beside the merge region's west edge
between rows T1 and T2, x about 1,650 to 1,850 um and y 750 to 1,050 um,
the same neck where r22's and r23's main routing stalled.)

The committed form resizes 644 cells, most of them in the merge unit, whose
failing endpoints are 1,520 of the 1,857. In the crowded band west of the
merge region the larger cells leave less room for the wires that were
already at the limit there, and the rerouted nets compete for the same
tracks. Setting global routing's reserves again for the ECO's incremental
global route (r30b) changed nothing, because 1,502 of the 1,831 nets keep
their own guides. With no setup repair (r30c) the same place holds the
violations, but there are few. Leaving the cells of that box alone (r30d)
gives up 0.9 ns of the sizing gain and cuts the violations after iteration
3 from 2,318 to 399.
