=====================================================================
r48: a routed database of the current flow, and the cleanup stage
=====================================================================

Why
===

Run r46 came down to 2 router violations after iteration 62 and was then
stopped in its first antenna round, which had started a second routing of
the whole block; the stage wrote its database only after those rounds, so
there was no routed database of the current flow. Since commit 2b5b845
the detailed routing stage saves the database as the router leaves it,
and antenna repair is part of the ECO stage.

Run
===

r48 is the detailed routing stage of 2b5b845 in a clone of main, started
from the global route database of runs r45 and r46 (the stage stamps of everything before
detailed routing matched, so no earlier stage ran again), 12 threads, from
13:58 to 18:04. Its detailed routing options are those of r46
(``-droute_end_iter 64``); only the antenna rounds after it are gone.

Detailed routing
================

The router repeated r46 exactly at the same thread count: the violation
counts of every iteration that was compared (15, 43 and 62, and the final
report) are identical, and the counts read from r48's per-iteration reports
are r46's:

============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
Iteration     15   16   17   18   19   20   22   32   43   62
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===
violations    109  92   174  118  63   48   23   6    2    2
============  ===  ===  ===  ===  ===  ===  ===  ===  ===  ===

The router skipped iterations 63 and 64. Detailed routing took 4 h 03 min
(r46: 4 h 48 min on a machine with more load). The routed database has
6,614,601 um of signal wire, 114,415 um of it on TopMetal1, and 662,445
vias. The 2 violations left are r46's: Metal5 shorts of ``net18926``
(x 1,471.1 um) and ``net18436`` (x 1,473.98 um) to the macro grid's
``VDD`` stripe on the top edge of row T1, y 1,008.58 to 1,010.58 um.
``check_antennas`` on the routed database reports 34 nets over the ratio,
as in r46; their repair is now the ECO stage's.

The last violations move from net to net
========================================

r46's per-iteration reports were read from iteration 35 to 62: the last 2
to 4 violations move among about 12 nets (``net18430``, ``net18436``,
``net18926``, ``net22727``, ``net21054``, ``unlabeled_runs[17]``,
``net19686``, ``net19905`` and others), always between x 1,470 and
1,561 um and y 1,004 and 1,013 um, as TopMetal1 shorts between two of
them or as Metal5 shorts to the ``VDD`` stripe. Each iteration mends the
last one by moving a neighbour into the same few tracks.

On r45's global route guides (the same global routing), 12 nets change
layer from TopMetal1 in the gcell rows along T1's top edge (y 993.6 to
1,022.4 um) between x 1,440 and 1,575 um, and 25 TopMetal1 guides pass
through those rows there. ``net18926`` runs from its driver ``wire18935``
at (1,549, 1,032) um, north of T1, to its loads at (1,541, 756) um; its
guide is TopMetal1 straight down, x 1,548 to 1,555 um, and the router took
it about 80 um west of the guide, to x 1,471 um, where the short is.
This is the crossing demand over T1's east end of the records of runs r43
to r46: too many nets step between TopMetal1, Metal5 and Metal4 in the
narrow band between the macro's top edge and the grid's top stripe.

The cleanup stage on r48's database
===================================

The cleanup stage of commit ae4f70a (``flow/ccl/cleanup.tcl``) was run on
r48's routed database (12 threads, from 18:11). Its first attempt (reach
10 um) took the wires off 42 nets: the two with violations and every
signal net whose guides come within 10 um of them. Routing them again
began with 187 violations (the opened nets), came to 65, 34 and then to
1 by about iteration 8, and still had that 1 at iteration 52: a TopMetal1
short between ``unlabeled_runs[21]`` and ``net19052`` at (1,521.4,
1,007.18) to (1,523.04, 1,012.18) um, in the same band. The machine was
replaced before the attempt ended, and its logs and r48's databases went
with it, so the attempt's end, the second attempt (reach 25 um) and the
stage's result are not known, and no layout picture or violation map was
made of r48 (run r49, the same flow from an empty build folder, has them).

The ECO stage's decision, tried on run r39's database
=====================================================

The ECO stage of 7721174 was run at 3 threads on run r39's routed database
(r41's case). The cleanup stage found nothing to clean; the ECO's first
pass ran; the functional pass read 0 violations and 0 antenna nets in its
input, found 22 drivers near their limits, added 79 cells, resized 413
and routed 987 nets again, as r41 did, and twice reached "routing 1 nets
again after 1 new violations" (r41's short of ``net19992``). The machine
was replaced before the pass decided, so whether it keeps its repair on
that input is not known.

State
=====

No routed database of the current flow is left, and none has been through
the ECO stage or sign-off. The way the router ends on this floorplan is
known and repeats: 2 Metal5 shorts on T1's top edge after about 4 h of
detailed routing at 12 threads.

Next
====

- Run r49: ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a
  clone of 7721174 with an empty build folder, carried to the ECO stage and
  sign-off across working periods with the build folder kept.
- The band along T1's top edge between x 1,440 and 1,575 um: fewer layer
  changes there (the nets from the repair buffers north of T1 to the
  middle band) is what would remove the last violations at their cause.
