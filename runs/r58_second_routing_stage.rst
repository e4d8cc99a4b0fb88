=============================================================
r58: the second routing stage, and timing of the first one
=============================================================

Why
===

Detailed routing of main's RTL (run r55's global route database) takes
longer than one working period, and a stage that is stopped saves
nothing. Commit d8448cf splits it into three stages that each save their
database: ``detail_route`` (iterations 0 to 8), ``route_more`` (a new
``detailed_route`` on those wires, iterations 0 to 13) and ``route_end``
(the same again on ``route_more``'s wires). The last two run
``flow/ccl/continue_route.tcl``.

r58: the route_more stage
=========================

``make build/ccl/route_more.odb NUM_THREADS=8`` in a clone with the flow
of commit d8448cf and the stage databases of r57e (r55's global route
database, and r57e's saved first stage with 1,762 violations). The stamps
of the earlier stages matched, so only ``route_more`` ran.

Violations after each iteration, and the iteration's time:

=========  =====  =====  =====  =====  =====  =====  =====
Iteration  0      1      2      3      4      5      6
=========  =====  =====  =====  =====  =====  =====  =====
count      1,765  1,765  1,766  1,581  1,519  1,408  1,293
minutes    1.8    1.6    0.3    14.7   9.1    10.1   11.1
=========  =====  =====  =====  =====  =====  =====  =====

=========  =====  =====  =====  =====  =====  =====  =====
Iteration  7      8      9      10     11     12     13
=========  =====  =====  =====  =====  =====  =====  =====
count      1,286  1,246  1,102  726    635    490    443
minutes    13.2   17.7   36.2   14.5   24.4   22.3   52.2
=========  =====  =====  =====  =====  =====  =====  =====

The stage took 3 h 49 min from its start (21:38) to the saved database
(01:27).

Iterations 0 to 6 repeat r57e's second stage (12 threads) exactly, so
the count does not depend on the thread count here. The restarted
schedule spends iterations 0 to 2 without gain (about 4 minutes) and
gains slowly through iteration 8; iteration 10 cut the count from 1,102
to 726, as r56's iteration 10 did from 1,594 to 911.

The stage saved ``route_more.odb`` with 443 violations. By layer: 201 on
Metal4, 131 on Metal5, 65 on Metal2, 36 on TopMetal1 and 10 on the vias
between them; 298 are shorts and 129 metal spacing, and 226 involve a
supply net (``VSS`` or ``VDD``). By place: 312 lie over row T2's word B
macro (x 864 to 1,660 um, y 480 to 640 um), 64 over T1's word B and 65
in the east column (x over 1,660 um); 2 lie
elsewhere. That is the same place as r56's tail: the crossing of the
middle stack over the word B macros, whose cause r57 gives. r56, one
uninterrupted run, had 441 after its iteration 13, 5 h 08 min from the
global route database; the two saved stages together took 5 h 42 min
(r57e's first stage at 12 threads and this one at 8) for 443.

.. image:: r58_drc.png

(The 443 violations that ``route_more`` left, ``flow/drc_map.py``; macros
blue, unit regions green; north is up.)

The last stage, ``route_end``, is now capped at iteration 13 as well
(``flow/ccl/route_end.tcl``), so that it too ends within a working
period; the cleanup stage then routes the nets near any violation left
once more. ``route_end`` was started on this database at 8 threads
(make's stamps kept every earlier stage): 437, 438, 436, 409 and 392
violations after its iterations 0 to 4, 1.8, 1.9, 0.2, 5.1 and 6.1
minutes each, so at this count its iterations take about half as long as
``route_more``'s did. It ends with the working period and saves nothing.

r58a: timing of the first routing stage
=======================================

The ECO stage's start pass (``ECO_PASS=start``, which extracts the
routed wires with the platform's rules) and ``flow/ccl/routed_sta.tcl``
ran on a copy of r57e's first stage (1,762 router violations, so some
nets are shorted or open; a throwaway build folder, 8 and 4 threads).
These are the flow's figures on its own extraction, not sign-off's:

=======================  ============  ==========  ===================
corner, check            worst (ns)    total (ns)  failing endpoints
=======================  ============  ==========  ===================
slow, setup              -1.722        -677.7      1,730
fast, hold               -0.321        -11.1       262
=======================  ============  ==========  ===================

Fast-corner setup was +3.105 ns and slow-corner hold -0.020 ns. The
worst setup path runs from engine 2's ``write_label[9]`` to engine 0's
``scan_id[0]``; on it one ``sg13g2_nand4_1`` drives 0.133 pF with a
2.37 ns slew and takes 1.96 ns. Of the first 400 failing endpoints, 279
listed lie in the four merge engines and 63 in the tables of PEs 0, 2 and 3.
Of the 262 hold misses, 68 are on scan data (SCD) pins and 194 on D
pins. The ECO stage, which repairs on the extracted wires, has not run
on a routed database of this RTL.

Not run: ``route_end``, the cleanup and ECO stages, the GDS and
sign-off.
