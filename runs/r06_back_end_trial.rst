===================================================
r06: first clock tree and global route (trial)
===================================================

RTL of commit 44efe6c with the new stitching, tree and routing stages, run
stage by stage in the working build before the freeze. It decided the tree
settings, the handling of the scan enable and the routing reserves that the
frozen flow uses. Figures are at the slow corner with placement parasitics
unless a line says otherwise.

Scan enable left free
=====================

The first tree run released ``scan_en`` and ``test_mode`` for all repairs so
that shift paths would get hold repair. Repair then timed the scan enable at
the functional period and found 666 endpoints at up to -2.1 ns, all on
``SCE`` pins::

   0* | ... | -2.108 | -125.8 | -295.8 | 666 | u_cdc.status_long_lines\[6\]$_DFFE_PN0P_/SCE

The scan data pins keep their hold checks with ``scan_en`` held at 0, since
the flop's Liberty has no condition on them (a hold of -0.42 ns was reported
at ``u_sequencer.frame_min_area[14]/SCD`` before repair). So the case
analysis now stays on in every stage, and the hold repair covers the shift
paths between neighbouring flops.

Tree
====

With clock buffers 100 um apart the register tree of ``clk`` had 11 to 12
buffer levels, and each gated subtree added 8 to 10 below its gate:

==========================================  ============  ============
Figure                                      100 um        200 um, levels balanced
==========================================  ============  ============
``clk`` insertion, least / most              1.17 / 3.71   1.03 / 3.19 ns
spread                                       2.54          2.16 ns
setup WNS before repair                      -0.494        -0.480 ns
==========================================  ============  ============

After repair the tree stage read WNS -0.098 ns, TNS -0.467 ns and hold
+0.030 ns with propagated clocks. Port registers were within 0.23 ns of each
other on ``clk`` and 0.06 ns on ``apb_clk`` (tests/clock_skew.tcl). The
output formatter's subtree root drove 32 branch buffers, over the fanout
limit of 8, and the tree stage now splits such nets (four buffers here).

Global route
============

With 65% of Metal2, 50% of Metal3 and 15% above held back, the router ended
its 50 extra iterations with 154 overflows (Metal5 107, Metal3 26, Metal4 13,
Metal2 7, TopMetal1 1), almost all horizontal at x 1,600 to 1,660 um and y
500 to 950 um. That is the east end of the middle band, where about 630 cells
of the four merge engines sit between the row buffer and the east column,
and every crossbar wire to the middle band passes. Metal3 and Metal5 are the
only horizontal routing layers.

==================================  =========  ===========
Reserve on M2 / M3 / M4 / M5 / TM1  Overflow   Router time
==================================  =========  ===========
0.65 / 0.5 / 0.15 / 0.15 / 0.15     154        failed
0.45 / 0.3 / 0.1 / 0.1 / 0.1        52         6 min 29 s
0.65 / 0.3 / 0.1 / 0.0 / 0.1        0          1 min 55 s
0.5 / 0.2 / 0.1 / 0.0 / 0.1         0          about 2 min
==================================  =========  ===========

The third row keeps the most room for pin access on Metal2 and is the flow's
setting. Its demand is shown in r06_congestion.png (routing demand per 7.2 um
routing cell from the global route guides, no overflow left).

This trial repaired timing at global route with ideal clocks, because the
stage did not yet read the constraints with the built tree, so its slack
(-0.764 ns) is not comparable. The routing stages now set the tree as built
before they read the constraints.

Its detailed routing was stopped in the second iteration (8,376 violations
left after the first) to free the machine for r07. Not run here: detailed
routing to the end, extraction and sign-off, which the frozen run r07 covers.
The trial also showed that the tree builder balanced the macros to the
registers with chains of up to 15 delay buffers, although the macros were
meant to be clocked early; see r07.
