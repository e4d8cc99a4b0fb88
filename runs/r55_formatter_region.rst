==========================================================
r55: layout of the five mends, and global placement's step
==========================================================

Why
===

The formatter's six record buffers (run r54) are the last RTL change
before the mended RTL's layout. This run takes main's RTL through the flow
from synthesis in clones with empty build folders, and judges it at the
clock tree and global route stages.

Global placement diverged
=========================

Synthesis gave 59,655 cells (56,888 for r50's RTL). With the flow as it
was (6 threads), global placement did not converge: the top-level cells,
7,541 of them started at the core's centre (5,086 in r50), stopped
spreading near iteration 400, and the run ended at the iteration limit
with an overflow of 0.998 (``GPL-1010``). The placement stage's repair
then inserted 23,853 buffers (16,329 in r50), found 4,128 long wires and
failed in detailed placement (``DPL-0036``). At 2 threads the divergence
came back the same.

Probes of global placement alone on the power grid database (about three
minutes each, scripts not committed):

=========================================================  ===========  ===========
Formatter's 4,267 cells (89,000 um2)                       Iterations   Overflow
=========================================================  ===========  ===========
free (the flow as it was)                                  5,000        0.998
in the merge region (97.5% full with padding)              455          0.099
own region in the east strip, 1,454 um high                diverged     ``GPL-0305``
own region in the east strip, 1,091 um high (74.5% full)   455          0.099
own region in the east strip, 909 um high (89.4% full)     455          0.100
=========================================================  ===========  ===========

The architecture places the formatter in that strip by the record pins,
so a region 150 um wide and 1,002 um high was tried in the floorplan. Run
in full, it diverged at iteration 370 as well, and global placement went
back to its snapshot at iteration 362 with an overflow of 0.224
(``GPL-0998``, ``GPL-0999``). Capping the growth of the density penalty
per iteration converged:

===========================  ===========  ========  ===========
``-max_phi_coef``            Iterations   Overflow  HPWL (um)
===========================  ===========  ========  ===========
1.05 (default)               370          0.224     3.947e6
1.03                         780          0.100     3.897e6
1.00                         2,114        0.100     3.857e6
===========================  ===========  ========  ===========

With the region and 1.03, placement ended at -1.028 ns (TNS -168.0 ns),
and the first global route overflowed by 83 (``GRT-0116``), all in the
opening between T1's east end and the merge region (x 1,627 to 1,807 um,
y 870 to 1,044 um), on the configuration and status buses of the crossings
and the merge engines' nets. The region had pushed the crossings west:
their flops' mean moved from (1,861, 989) um in r50 to (1,717, 967) um.
Without the region, 1.03 alone converged in 785 iterations (overflow
0.100, HPWL 3.883e6), so the flow keeps the cap and no formatter region.

Results
=======

From the same synthesis and scan databases, at 12 threads (r50), 6 (the
region) and 8 (r55). Global placement gave the same result at 2 and 6
threads.

=====================  ==============  ===============  ==============
Stage                  r50 (RTL of     with formatter   r55 (main's
                       four mends)     region           flow)
=====================  ==============  ===============  ==============
cells after synthesis  56,888          59,655           59,655
placement WNS          -0.703 ns       -1.028 ns        -0.344 ns
placement TNS          -159.9 ns       -168.0 ns        -66.9 ns
=====================  ==============  ===============  ==============

Clock tree and global route
===========================

From r55's placement, the clock tree stage ended at -1.687 ns (TNS -5.7
ns) once placed, although its second full setup round had read -0.354 ns:
legalisation spreads the rebuffers that round strings in series (with the
formatter region's placement the stage ended at -2.684 ns on a path
through 32 ``buf_1`` rebuffers). Taking those chains out once more after
the hold cells, with a sizing round after them (commit d76565f), was
judged at the global route stage from the same placement:

=====================  ===============  ===============
Stage                  without          with (main)
=====================  ===============  ===============
clock tree WNS         -1.687 ns        -0.452 ns
clock tree TNS         -5.7 ns          -1.3 ns
global route WNS       -5.911 ns        -1.574 ns
global route TNS       -1,054.2 ns      -435.7 ns
global route hold      -0.134 ns        -0.453 ns
overflow               0                0
=====================  ===============  ===============

Without the change the worst path was the register file's read data
(``u_regs.apb_prdata[18]``); with it, engine 0's ``other_count[2]`` and
the formatter's ``buffer_word1``. The hold misses are on scan data pins
and go to the ECO stage. ``runs/r55_place.png`` and
``runs/r55_congestion.png`` show the placement and the global routes.

Detailed routing of that database (7 threads) ran to iteration 5 and was
stopped at the end of the working period, with no database saved:

=========  ======  ======  ======  =====  =====  =====
Iteration  0       1       2       3      4      5
=========  ======  ======  ======  =====  =====  =====
r55        64,789  25,312  23,110  7,225  4,241  3,124
r52/r53    61,148  23,361  21,706  6,211  3,835  2,523
=========  ======  ======  ======  =====  =====  =====

``runs/r55_drc_iter5.png`` maps the violations after iteration 5. A second
``detailed_route`` on a routed database starts again from the guides (on
the platform's gcd design: 54 violations after one iteration, then 83
after the first iteration of a second run on that database), so detailed
routing cannot be split across working periods.

Not done
========

Detailed routing to the end, the ECO stage and sign-off of this layout.
The probes of global placement and the formatter region were scripts
outside the tree.
