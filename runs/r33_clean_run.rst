=============================================
r33: a clean run to detailed routing
=============================================

What was run
============

``make global_route NUM_THREADS=6`` in a fresh clone of commit 1c185fc with
an empty build folder, then ``make route NUM_THREADS=6``, to learn whether
a clean run repeats r23's databases (r23's stages came from runs at other
thread counts: its tree from run r20, global and detailed routing at 7
threads) and how long the stages before detailed routing take.

Stage times
===========

=====================================  ============
Stages                                 Wall time
=====================================  ============
synthesis                              0.6 min
scan insertion                         under 1 min
floorplan and power grid               5 min
global placement and stitching         2 min
placement with repair                  4 min
clock tree with repair                 4 min
global routing with repair             16 min
=====================================  ============

So about 32 minutes from an empty folder to the global route stage's
database, at 6 threads.

Against r23
===========

The synthesized netlist is the same file as r23's. The placement and clock
tree stages' summaries equal r23's line for line (placement: 70,153 cells,
setup -0.086 ns, hold -0.531 ns on placement estimates). Global routing gave
the same wire length (8,155,044 um) and no overflow, but the stage's repair
afterwards differed:

=============================  ============  ============
After the global route stage   r33           r23
=============================  ============  ============
cells                          74,648        74,072
cell area (um2)                1,337,102     1,327,691
setup WNS (ns)                 -1.997        -2.465
setup TNS (ns)                 -182.4        -832.8
hold WNS (ns)                  -0.572        -0.233
=============================  ============  ============

The stage stamps differ too (the clock tree database is not the same file
as r23's, although its summary is), so the cause is either the thread count
of the repair or a difference in r20's tree database that the summary does
not show; it has not been traced.

Detailed routing of r33's global route: 37,685, 18,892 and 17,109
violations after iterations 0 to 2 (r23: 36,688, 18,295 and 17,072), about
10 minutes an iteration at 6 threads. It was stopped there to free the cores
for the landing check; whether it converges, and how fast, is not known.
A clean-checkout release run will route r33's global route, not r23's.
