=====================================================
r31: sign-off of r23's routed database (no ECO)
=====================================================

What was run
============

``make signoff NUM_THREADS=3 SIGNOFF_JOBS=3`` in a clone of commit 333910e
whose build folder was seeded with run r23's databases (synthesis to
detailed routing; their stage stamps equal the flow's). The ECO stage was
not run: ``eco.odb`` and ``eco.spef`` were copied by hand from r23's
``detail_route.odb`` and its extraction, so the final stage, the GDS and
every sign-off step read r23's routed database as it came out of detailed
routing. These are the first sign-off figures of the current RTL. The run
is not a clean-checkout run and is not a release run; its ``signoff`` run
had no ``--record``.

Verdict and classes
===================

``signoff run signoff/ccl.toml``::

   SIGNOFF FAIL ccl (not signed off): 23 passed; failed: rtl, ir;
   open: slack, clocks, electrical, record

========================  =========================================================================
Class                     r31 (sign-off of r23's routes)
========================  =========================================================================
setup, func, slow         -2.212 ns, 1,857 of 20,411 endpoints, -803.4 ns in all; worst
                          ``u_pe[1].u_pe.unlabeled_runs[7]`` to ``u_format.buffer_word1[2]``
hold, func and shift      -0.249 ns at slow (15 endpoints), -0.173 ns at typical (28),
                          -0.184 ns at fast (40); worst at slow ``m_axis_tready`` to
                          ``u_format.frame_done``, at fast ``u_merge.g_engine[1]`` write
                          data to ``u_cdc.status_held[67]`` (scan data pin)
slew                      41 pins over at slow (worst 5.03 ns against 2.507 at
                          ``wire21989/A``), 6 at typical
load                      16 outputs over 300 fF at slow (worst 737.5 fF at ``fanout21988/X``,
                          then 640.7 fF at ``u_pe[1].u_pe.unlabeled_runs[7]/Q``)
clocks                    clock-pin slew 823.8 ps at typical on 13 of 9,617 pins (limit
                          150 ps), worst ``u_pe[0].u_pe.rb_rd_addr[1]``; port register skew
                          0.564 ns at slow against 0.5 (``u_sequencer.s_axis_tready`` at
                          3.731 ns against a mean of 3.167), 1 of 120
ir                        error: a feed point of ``signoff/ccl_power.toml`` lies on no VDD
                          wire (the file was generated from r07's grid); see below
rtl                       all compare points pass; it failed only because the open row
                          ``ccl:rtl`` no longer has anything under it
record                    no row in runs/signoff.csv
passed                    design, size, structure, placement, crossings, antenna, equiv,
                          grid, lvs, bench, power (35.3 mW), coverage, parasitics,
                          corners, routing, constrained, sdc, exceptions, macros, drc,
                          gatesim, mutants, goals
========================  =========================================================================

The sky130 reference (``--only function,logic``) ended SIGNOFF PARTIAL
with all ten of its judged checks passing (53,686 cells after synthesis).

The project's own checks on the final layout, from the same ``make
signoff``:

=======================  ======  ==================================================================
Check                    Result  Figures
=======================  ======  ==================================================================
gds                      PASS    streamed from the final DEF
synth-timing             PASS    post-synthesis WNS +1.200 ns (ideal clocks)
check-scan               PASS    chains 0 to 6 of 1,337 flops on clk, chain 7 of 258 on apb_clk
check-four-state-final   PASS    no control output unknown after reset on the final netlist
check-clock-skew         FAIL    func, clk: port register latency 2.861 to 3.668 ns, mean 3.008,
                                 spread 0.660 ns at slow and 0.436 ns at fast (limit 0.300);
                                 latest ``u_sequencer.s_axis_tready``; apb_clk 0.215 ns (pass)
check-floorplan-final    PASS    every PE's flops between one pair of macro rows; regions PE0
                                 60.9%, PE1 67.1%, PE2 63.7%, PE3 62.7%, merge 70.4% of their
                                 area; no TopMetal2 shape in the GDS
ci-fold-budget           PASS    four roots fold in 3,327 cycles (budget 6,144)
=======================  ======  ==================================================================

The final netlist holds 1,204 hold cells (``hold*`` instances), within the
plan's budget of 2,000.

IR feed points
==============

``signoff/ccl_power.toml`` is written by ``make power-sources``
(``flow/power_sources.tcl``) from the power grid. It was last generated from
r07's grid; the floorplan derived since then moved the macros, and one VDD
point (TopMetal1, 17.42, 1,036.34) no longer lies on a stripe. The file was
generated again from r23's ``pdn.odb`` (445 VDD and 457 VSS points, a
TopMetal1 column at x 848 to 852 um added), and ``signoff run --only ir`` on
r31's final database then passed: 0.148% (1.77 mV) on VSS and 0.105% on VDD
against 3%.

Reading the misses
==================

- The worst setup path starts at PE1's ``unlabeled_runs[7]`` (x 1,464,
  y 1,028 um) and crosses row T1 to the four-PE sum at y 783; its wire
  carries 641 fF, because the routed net goes round the row instead of
  across it, and the flop drives it with a 4.0 ns slew. The sum then goes
  east to the formatter (x 2,105). Global routing already showed it
  (-2.465 ns), and its repair, which times new buffers on straight
  estimates, could not remove it.
- 1,520 of the 1,857 failing endpoints are in the merge unit: table
  responses from the PEs' crossbar ports into the engines (to -1.55 ns) and
  the engines' write labels back to the tables' queues (to -1.10 ns). These
  are the wires between the east column and the macro rows.
- Hold misses are few (15 to 40 endpoints at each corner) and the ECO stage's
  hold repair is meant for them; hold at slow on the ``m_axis_tready`` input
  is new.
- The clock misses are in the tree: the port register that drives
  ``s_axis_tready`` is clocked 0.56 ns after the mean, and 13 leaf pins in
  PE0 have slow clock edges.

The ECO stage (run r30) is the next step on this database.

.. image:: r31_final.png

(r31's final layout: cell outlines, the nine macros, and TopMetal1 in blue.)
