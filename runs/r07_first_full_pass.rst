===============================================
r07: first full pass to GDS and sign-off
===============================================

``make signoff NUM_THREADS=8 SIGNOFF_JOBS=8`` in a fresh clone with an empty
build folder, frozen RTL and flow of commit bc2712b. The run stopped twice at
the finishing stage (its script carried another name than the stage rule
runs, then KLayout did not accept the temporary GDS name). Both were fixed and
make was started again; stages whose inputs had not changed were not redone,
so every stage ran with the content of bc2712b. Synthesis to GDS took about
two hours, most of it in detailed routing (about 90 minutes with three
antenna rounds). The full ``signoff run`` took about 50 minutes, 46 of them in DRC.

Flow figures
============

===============================  =========================================
Stage                            Figures
===============================  =========================================
synthesis                        50,202 cells, 47,155 without ABC's buffers
stitching                        8,833 flops, chains of 1,225 (x7) and 258
placement (ideal clocks)         WNS -0.013 ns, TNS -0.016 ns, 61.5%
clock tree and repair            WNS -0.139 ns, TNS -1.34 ns, hold +0.027 ns, 64.0%
global route                     no overflow; WNS -0.896 ns, hold -0.105 ns
detailed route                   0 violations after 64 iterations, 27 diodes
                                 in three antenna rounds, none left
final netlist                    73,120 instances (2,697 hold cells,
                                 417 clock buffers, 185 diodes, 8,514 ties)
===============================  =========================================

The slack figures of the flow stages are OpenROAD's, at the slow corner,
with placement, global-route or the flow's own extracted parasitics.

Sign-off
========

``signoff run signoff/ccl.toml``: 23 checks pass: design, bench, coverage,
gatesim, size, equiv, structure, crossings, placement, macros, grid,
routing, antenna, power, ir, drc, lvs, corners, parasitics, sdc,
constrained, exceptions and goals. IR drop passes with the feed points of
signoff/ccl_power.toml (441 on VDD, 450 on VSS). The failing checks::

   fail setup/func/slow_1p08V_125C: -3.1963 ns (at least 0),
     u_pe[1].u_pe.u_table.stage2_valid$_DFF_PN0_/Q to
     u_pe[1].u_pe.u_table.u_word_b.u_macro/A_ADDR[6];
     1765 of 18843 endpoints miss, by 1391 ns in all
   fail hold/func/fast_1p32V_m40C: -0.22631 ns (at least 0),
     u_pe[1].u_pe.u_table.update_xmax[7]$_DFFE_PP_/Q to
     u_pe[1].u_pe.upd_xmax[5]$_DFFE_PP_/SCD; 309 of 18837 endpoints miss
   fail slew/func/slow_1p08V_125C: 104 pins over; worst _64478_/B1 5.131 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 45 pins over; worst
     u_pe[2].u_pe.u_table.stage1_data[19]$_DFFE_PP_/Q 395.7 fF (at most 300)
   fail slew/func/typ_1p20V_25C (clocks): 545.13 ps (at most 150),
     u_pe[1].u_pe.seed$_DFF_P_/CLK; 8 of 8833 pins over
   fail registers (rtl): 318 of 9099 registers' next states differ from the RTL
   fail control (mutants): 13 of 20 caught (at least 14)

The worst path of each mode, corner and check, from signoff's timing reports
(slack in ns)::

   func  slow_1p08V_125C  setup   -3.196  u_pe[1].u_pe.u_table.stage2_valid$_DFF_PN0_ -> u_pe[1].u_pe.u_table.u_word_b.u_macro
   func  slow_1p08V_125C  hold    -0.210  u_pe[1].u_pe.u_table.buffer_a[53]$_DFFE_PP_ -> u_pe[1].u_pe.upd_sumy[1]$_DFFE_PP_
   func  typ_1p20V_25C    setup    1.560  u_pe[1].u_pe.u_table.stage2_valid$_DFF_PN0_ -> u_pe[1].u_pe.u_table.u_word_a.u_macro
   func  typ_1p20V_25C    hold    -0.218  u_pe[1].u_pe.u_table.update_xmax[7]$_DFFE_PP_ -> u_pe[1].u_pe.upd_xmax[5]$_DFFE_PP_
   func  fast_1p32V_m40C  setup    3.313  m_axis_tready -> u_format.m_axis_tdata[32]$_DFFE_PP_
   func  fast_1p32V_m40C  hold    -0.226  u_pe[1].u_pe.u_table.update_xmax[7]$_DFFE_PP_ -> u_pe[1].u_pe.upd_xmax[5]$_DFFE_PP_
   shift slow_1p08V_125C  setup    7.534  u_cdc.status_held[43]$_DFFE_PP_ -> u_cdc.status_short_lines[3]$_DFFE_PN0P_
   shift slow_1p08V_125C  hold    -0.210  u_pe[1].u_pe.u_table.buffer_a[53]$_DFFE_PP_ -> u_pe[1].u_pe.upd_sumy[1]$_DFFE_PP_
   shift typ_1p20V_25C    setup    7.989  u_cdc.status_held[43]$_DFFE_PP_ -> u_cdc.status_short_lines[3]$_DFFE_PN0P_
   shift typ_1p20V_25C    hold    -0.218  u_pe[1].u_pe.u_table.update_xmax[7]$_DFFE_PP_ -> u_pe[1].u_pe.upd_xmax[5]$_DFFE_PP_
   shift fast_1p32V_m40C  setup    8.248  u_cdc.status_held[43]$_DFFE_PP_ -> u_cdc.status_short_lines[3]$_DFFE_PN0P_
   shift fast_1p32V_m40C  hold    -0.226  u_pe[1].u_pe.u_table.update_xmax[7]$_DFFE_PP_ -> u_pe[1].u_pe.upd_xmax[5]$_DFFE_PP_

The run itself ended with SIGNOFF FAIL (23 checks passed; rtl, slack,
clocks, electrical and record failed; mutants open), because those misses
were not yet listed. They are now in signoff/pending with their figures, so
the same run reads SIGNOFF OPEN. The record check needs a first --record run
once the figures settle. The kit's DRC deck found nothing (it took 46
minutes; density is not checked by it). Other figures: static IR drop 0.22%
(2.7 mV), workload power 36.8 mW, clock insertion 3.23 ns at slow, wire
length 5.17 m, 567,835 vias.

Own checks
==========

``make signoff`` ended with 5 of its 7 steps passing: gds, signoff-sky130
(SIGNOFF OPEN), check-scan, check-clock-skew and check-floorplan-final.
signoff-ccl failed because its misses were not yet listed, and
check-four-state-final failed.

On the final database and netlist of this run::

   scan shift: every chain passes            (flush and random pattern, lengths 1,225 x7 and 258)
   clock skew: func slow clk spread 0.263 ns, apb_clk 0.060 ns (limit 0.300 and 0.400)
   final layout check: all targets met       (8 chains, no signal above TopMetal1)
   no shape on TopMetal2 or TopVia2 in final.gds, 0 found
   FOUR-STATE FAIL: no end within 100 us, 10102 unknown or missing outputs so far

The four-state simulation fails on every netlist of this run, the
synthesized one included (synth.v, cts.odb and global_route.odb fail the
same way), while the RTL passes, so the back end is not the cause; it is
listed open with what is known.

Diagnosis
=========

The setup misses gather in PE1. Its table's issue logic drives nets of up
to 0.43 pF (a flop's output at 0.91 ns and an inverter at 0.73 ns on the
worst path), because PE1's cells are split between channel A and the middle
band, and its signals cross the T1 macro row on TopMetal1. The layout
picture shows those crossings as the TopMetal1 wires over rows T1 and T2.
The same long wires cause the slew and load misses and the 545 ps clock
slew at one PE1 leaf.

The tree builder balanced the macros to the registers with chains of up to
15 delay buffers, although the macros were meant to be clocked early. Their
input hold was therefore met with 2,697 delay cells, above the plan's
budget of 2,000, and some of those cells now sit on setup-critical macro
inputs. A trial that removed the 67 macro-only delay buffers clocked the
macros 1.3 ns ahead of their flops, which left the macro write paths
1.5 ns short before repair, so a middle setting is needed.

The hold misses are on scan data pins of neighbouring PE1 flops, where the
routed clock arrives late at the capturing flop.

The ``rtl`` check finds registers that synthesis removed as constants once
written (the strip bits of the merge queue entries, byte enables that
updates never set) or merged. From a random start those RTL bits can differ,
so the engines' read data and the byte masks that follow them differ. The
final netlist equals the synthesized one (``equiv`` passes), and the bench
passes on both netlists (``gatesim``).

Next
====

A timing ECO on this routed database (run r08), fences that keep each PE's
cells in its own channel, a macro clock branch a fixed amount ahead of the
registers, and electrical repair in the ECO stage.

Pictures: r07_final.png (routed layout, TopMetal1 in blue) and
r07_congestion.png (global routing demand, no overflow).
