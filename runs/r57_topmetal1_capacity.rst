======================================================================
r57: TopMetal1's real capacity over the macro rows, and capped routing
======================================================================

Why
===

Run r56's detailed routing of r55's global route database still had 441
violations after iteration 13, most of them Metal4 and Metal5 shorts over
row T2's word B macro (``u_pe[2].u_pe.u_table.u_word_b.u_macro``, x 864
to 1,649 um, y 499 to 618 um). Over a macro the global router gets no
Metal4 (``flow/ccl/global_route.tcl``), so TopMetal1 is the only vertical
layer there. Its track pitch in the technology LEF is 2.28 um, but its
width and spacing are both 1.64 um: two wires side by side need 3.28 um,
so the detailed router can use only every other track where wires run
side by side, about 1.6 tracks in a 7.2 um gcell, where the global router
counts 3 or 4 (its log: ``Track-Pitch = 2.2800 line-2-Via Pitch:
3.2100``).

The global routing grid of r55's database (``flow/ccl/global_route.tcl``
as on main), summed over the gcells of one row with a throwaway script:

==================  ==================  ========================
Row of gcells       TopMetal1 over      counted capacity / usage
==================  ==================  ========================
y = 560 um (T2)     word A, x 0-864     379 / 134
y = 560 um (T2)     word B, x 864-1650  344 / 200
y = 560 um (T2)     east, x 1650-2254   265 / 182
y = 950 um (T1)     word A, x 0-864     379 / 180
y = 950 um (T1)     word B, x 864-1650  344 / 172
y = 950 um (T1)     east, x 1650-2254   265 / 227
==================  ==================  ========================

Over T2's word B, 200 nets cross on 344 counted tracks, of which about
172 can carry a wire side by side with the next. In the same rows Metal2
and Metal4 are full over both macros (the macros' obstructions count as
usage). So the router had to put about 30 nets over T2's word B where
TopMetal1 has no room for them, and it put them on Metal4 in the gaps
between the macro's supply bars, where they shorted.

The 651 nets that join a pin in the middle band (y 618 to 892 um, west of
1,700 um) to one beyond T1 or T2 were traced through buffers to the
registers at their ends. They run between the sequencer and taps and the
PEs, the crossings and the sequencer, the PEs and their row buffer
interface registers, which stay free, between neighbouring strips, and
from the tables to the merge engines through logic and repair buffers that
lie in the band (a throwaway script on the same database).

Global routing with TopMetal1's real capacity
=============================================

Each trial ran the global route stage alone on r55's clock tree database
(clones of 28b30a5 with the stage's script changed, 7 threads). None was
committed.

=====  ======================================================  =========================
run    global route stage's change                             first global route
=====  ======================================================  =========================
r57a   TopMetal1 adjustment 0.33 over each macro's footprint   stopped: 190 ``GRT-0114``
       (``set_global_routing_region_adjustment``)              underflows
r57b   TopMetal1 layer adjustment 0.33 (2 tracks a gcell)      overflow 162 after 50
                                                               iterations (``GRT-0116``)
r57c   Metal3 0.5, Metal4 0.15, Metal5 0.15, TopMetal1 0.33    overflow 3,663
r57d   TopMetal1 layer adjustment 0.15 (2 or 3 tracks)         overflow 35
=====  ======================================================  =========================

In r57a the router printed ``Underflow in reduce: cap, reducedCap: 0,
65535`` for the gcells under the TopMetal1 supply stripes, whose
capacity was already 0, and its TopMetal1 resources grew from 164,202 to
5,340,507, so the run was stopped. r57b overflowed where the nets that no
longer fit over the rows went round them: along the middle band's edge of
T1's word B, at T2's east end and where the band opens into the east
column (``runs/r57b_overflow.png``). r57c's Metal3 reserve leaves the
channels too few horizontal tracks. Even r57d, which takes one track in
three only where a gcell counts three, overflowed by 35.

.. image:: r57b_overflow.png

(r57b's overflowing gcells after 50 iterations, ``flow/drc_map.py`` on
the congestion report; macros blue, unit regions green; north is up.)

So global routing closes only while it counts every 2.28 um TopMetal1
track: the nets that cross the middle stack need more than TopMetal1 can
carry there, and the detailed router's long tail over the word B macros
follows from that, not from a setting of either router. The flow's
adjustments stay as they are. What is left is to cut the demand, in the
floorplan or in the placement of the logic that lands in the middle band.

Capped detailed routing
=======================

r56 showed that detailed routing of this database runs past one working
period, and the stage saved nothing when it was stopped. r57e ran the
detailed routing stage on r55's global route database (a clone of
28b30a5 with ``-droute_end_iter 8``, 12 threads) and saved its database
after iteration 8. Its counts repeat r56's exactly: 2,076 after iteration
7 and 1,762 after iteration 8, 1 h 53 min in all.

A second ``detailed_route`` on that saved database (a throwaway script, 12
threads, two iterations) read it with its wires, ran track assignment
again and had 1,765 violations after its iteration 0, which took 1 min 9 s
(the first run's iteration 0 took 23 min and ended at 64,789), and 1,765
after its iteration 1. So the router goes on from the saved wires and does
not start again from the guides. Each new run starts the router's
iteration schedule again, with its small windows first, so the run after a
split spends its first iterations without gain.

``make route`` now runs two stages: ``detail_route``, which ends after
iteration 8 and saves, and ``route_end`` (``flow/ccl/route_end.tcl``),
which routes on from that database to the end; the cleanup stage reads
``route_end``. In r57e's clone with main's flow, ``make route`` kept the
saved first stage, since its inputs had not changed, and started
``route_end``: 1,765, 1,765, 1,766, 1,581, 1,519, 1,408 and 1,293
violations after its iterations 0 to 6, about 50 min after its start (r56
had 1,594 after its iteration 9 and 911 after its iteration 10). That run
ends with the working period and saves nothing.

Not run: the routing to the end, the cleanup and ECO stages, sign-off.
