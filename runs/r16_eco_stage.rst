=====================================
r16: the ECO stage on r07's routes
=====================================

The ECO stage (``flow/ccl/eco.tcl``, ``make eco``) was run on the routed
database of r07 (commit bc2712b), the only routed database so far, at 4
threads, with ``openroad`` called for each of its three passes (start,
func, shift) outside make, because r07's stage stamps differ from the
current flow's. Two versions of the script were run.

The first version read the extracted parasitics unscaled at both corners.
It ran in full (the shift pass in 16 minutes; the functional pass's time
was not kept) and ended with no router or antenna violation. Figures are the
stage's own, on its own extraction::

   database       corner  setup_wns  setup_tns  fails   hold_wns   hold_tns  fails   slew    cap fanout
   detail_route   slow       -2.471   -684.750   1082     -0.164     -0.763     20     87     22      3
   detail_route   fast        2.985      0.000      0     -0.267    -27.293    440      1     23      3
   eco_func       slow       -1.142    -97.617    314      0.042      0.000      0      0      1      0
   eco_func       fast        2.993      0.000      0      0.003      0.000      0      0      2      0
   eco (shift)    slow        7.562      0.000      0      0.042      0.000      0      0      0      0
   eco (shift)    fast        8.237      0.000      0      0.027      0.000      0      0      0      0

   cells: 763 added, 626 resized, 0 moved, 0 removed
   nets routed again: 2750, 1518 of them in their own guides, and 0 after DRT-1231

The committed version reads copies scaled by 1.12 at slow and 0.88 at fast,
as sign-off does. On the same database it repaired more (806 cells added,
1,111 resized, 3,694 nets routed again), and its rerouting came down to 2
violations and was still at them in the 63rd of 64 iterations, when the run
was stopped to free the cores for detailed routing of r15. Had it ended
there, the stage would have failed without writing ``eco.odb``, as it is
meant to. Its figures after repair were not reached.

A router that stopped a few violations short failed the stage. Since then
the stage takes the nets named in the router's violation report, removes
their wires and routes them again, as it does for DRT-1231, in up to three
attempts before it gives up. The report's parsing was tried first on a
made-up report against r15's database (two signal nets and one escaped bus
net found, the ground net and an obstruction left out). The functional
pass was then run again on r07's routes with the retry. The router again
ended its 64 iterations at 2 violations, the stage printed

::

   eco: routing 4 nets again after 2 violations

and the second attempt started at 47 violations and was at 14 when this
record was written, so whether the retry reaches zero is not yet known.
The stage has not yet run on a routed database of the current RTL.
