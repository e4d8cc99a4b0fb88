===========================================================
r32: sign-off of r23's routes after the ECO stage (r30d)
===========================================================

What was run
============

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in the clone of run r30d: r23's
databases (synthesis to detailed routing) with the ECO stage of form r30d
(setup by sizing with the band west of the merge region kept at its size,
then electrical and hold; the form in the flow since commit c388a57 gives
the same repair and the same first routing iterations). The clone's
``signoff/pending`` and ``signoff/ccl_power.toml`` were those of commit
333910e, so ``rtl`` and ``ir`` failed as in run r31 on the stale open row
and the stale feed point; ``signoff run --only ir`` was then run on the same
final database with the feed points generated from the current grid. Not a
clean-checkout run and not a release run; no ``--record``.

Verdict
=======

::

   SIGNOFF FAIL ccl (not signed off): 23 passed; failed: rtl, ir, electrical;
   open: slack, clocks, record

``electrical`` and ``rtl`` failed only because their open rows have
nothing left under them (both rows are removed now), and ``ir`` on the
stale feed point.

========================  ==========================================================  ===========================
Class                     r32 (after the ECO)                                         r31 (no ECO)
========================  ==========================================================  ===========================
setup, func, slow         -1.523 ns, 820 of 20,411 endpoints, -258.8 ns in all;       -2.212 ns, 1,857, -803.4 ns
                          worst ``u_pe[1].u_pe.u_table.xb_rsp_payload[79]`` to
                          ``u_merge.g_engine[0].u_engine.region_dropped``
setup, typical and fast   +2.402 ns and +3.384 ns                                      not read
hold, func and shift      1 endpoint: ``m_axis_tready`` to ``u_format.frame_done``,   15 to 40 endpoints a corner
                          -0.248 ns at slow, -0.172 ns at typical, -0.140 ns at fast
slew and load             none over (all 20 items pass)                               41 slew, 16 load at slow
clock-pin slew, typical   823.8 ps on 13 of 9,617 pins (limit 150 ps)                 the same
port register skew        0.565 ns at slow (limit 0.5), ``s_axis_tready``'s register  0.564 ns
IR drop (feed points      0.148% on VSS, 0.105% on VDD (``signoff run --only ir``)    0.148%, 0.105%
from the current grid)
hold cells                1,289 in the final netlist (budget 2,000)                   1,204
power                     35.28 mW (clock network 13.6 mW, macros 5.25 mW)            35.27 mW
passed                    design, size, structure, bench, placement, antenna,
                          crossings, grid, equiv, macros, parasitics, corners,
                          coverage, exceptions, constrained, sdc, power, routing
                          (0 violations), gatesim, lvs, mutants, drc, goals
========================  ==========================================================  ===========================

The sky130 reference's function and logic checks passed again. The
project's own checks from the same ``make signoff``:

=======================  ======  ==================================================================
Check                    Result  Figures
=======================  ======  ==================================================================
gds, synth-timing        PASS    GDS streamed; post-synthesis WNS +1.200 ns
check-scan               PASS    chains 0 to 6 of 1,337 flops on clk, chain 7 of 258 on apb_clk
check-four-state-final   PASS    no control output unknown after reset on the final netlist
check-clock-skew         FAIL    func, clk: spread 0.657 ns at slow and 0.434 ns at fast above the
                                 mean (limit 0.300); apb_clk 0.218 ns; shift passes
check-floorplan-final    PASS    regions PE0 61.0%, PE1 67.4%, PE2 63.8%, PE3 62.8%, merge 71.6%;
                                 no TopMetal2 shape in the GDS
ci-fold-budget           PASS    3,327 cycles (budget 6,144)
=======================  ======  ==================================================================

``make views`` on the same final database then passed its 32 checks (the
abstract against the outline and the port table, and each Liberty model,
at three corners and in both modes, within 20 ps or 5% of the block's own
timing).

The mean clock arrival at the port registers in sign-off: ``clk`` 3.169,
2.049 and 1.403 ns, ``apb_clk`` 1.122, 0.698 and 0.456 ns at slow, typical
and fast.

Reading the misses
==================

- Setup: the sizing cut the failing endpoints by more than half, and the
  worst path is now a table response from PE1's crossbar port into merge
  engine 0, a wire between row T1's pin edge and the east column through the
  band whose cells the ECO leaves alone. The four-PE sum into the formatter
  runs through the same band.
- Hold: one path, from the ``m_axis_tready`` input to ``frame_done``. The
  ECO stage read hold as met at every endpoint (+0.039 ns at slow on its own
  extraction, with the same constraints, whose input delays stand on the
  mean clock arrival at the port registers). Sign-off's path launches the
  input at 3.012 ns at slow and reaches ``frame_done`` at 3.290 ns, 0.248 ns
  before its hold requirement; why its figure and the ECO's differ for this path has not been traced.
  About 0.25 ns more delay on that input would close it.
- Clocks: as in r31, in the tree; the ECO does not touch the clock nets.

.. image:: r32_final.png

(r32's final layout.)
