=====================================================================
r60 and r61: main rebuilt, rows out of the gap, and a sparser grid
=====================================================================

Why
===

The working period began on a new machine with an empty ``/var/cache``,
so run r59's saved first routing stage was gone and the chain had to be
rebuilt from the committed files. Run r59 had left two questions: whether
a gap between the word macros with no rows in it gives the nets that cross
the middle stack a channel, and what else takes the vertical tracks that
those nets need. Run r57 found that TopMetal1, the only vertical layer over
the macro rows, cannot carry them over the word B macros. The power grid
takes part of it: a TopMetal1 stripe of 5 um stood every 37.8 um and
blocked about four of every sixteen or seventeen 2.28 um tracks, and the
via stacks under each stripe close about ten Metal2 and ten Metal4 tracks
over its whole length in the cell rows (run r45). The static drop was
0.148% at most (run r32) against a limit of 3%.

r60: main's flow from an empty build folder
===========================================

A checkout of commit 89dd48c with an empty build folder: 8 threads to the
clock tree stage, 7 for the global route stage.

============  ==========  ==========  ==========  ==============  ==========
stage         setup (ns)  TNS (ns)    hold (ns)   cells           r59 setup
============  ==========  ==========  ==========  ==============  ==========
place         -0.344      -66.9       -0.556      75,815          -0.344
clock tree    -0.452      -1.3        +0.020      79,766          -0.452
global route  -1.485      -396.4      -0.017      81,282 (71.0%)  -2.301
============  ==========  ==========  ==========  ==============  ==========

Placement and the clock tree repeat r59 exactly. The global route stage,
from the same clock tree database with the same script and thread count,
does not: -1.485 ns against r59's -2.301 ns (r55: -1.574 ns). The first
global route has no overflow, and ``flow/detours.py`` counts 808 nets that
detour by more than 400 um (r59: 804). The worst path runs from the
formatter's ``send_side[2]`` to ``m_axis_tdata[4]``.

r60a and r60b: the gap without rows
===================================

Run r59e (a 70 um gap between word A and word B, TopMetal1 adjustment
0.15) overflowed by 24, and its placement filled the gap with cells. r60a
and r60b add a loop to the floorplan stage after ``cut_rows`` that removes
every row piece lying wholly between word A's east edge and word B's
west edge (143 pieces). Clones of 89dd48c with the synthesis and scan
databases of r60, 8 threads to the clock tree, 7 for global routing.
Neither is committed.

=====  =====================  ===========  ============  =================
run    TopMetal1 adjustment   placement    clock tree    first global
                              setup (ns)   setup (ns)    route
=====  =====================  ===========  ============  =================
r60a   0.15                   -0.485       -1.177        overflow 32
r60b   0.0 (as on main)       (r60a)       (r60a)        no overflow
=====  =====================  ===========  ============  =================

The gap stays empty of cells now. The clock tree stage ends at -1.177 ns,
TNS -223.7 ns, against -0.452 ns on main: word B moves 40 um east, the
east column narrows from 595.7 to 555.7 um, and the worst paths end in
merge engine 2's ``write_data``. r60a's 23 overflowing gcells lie where
the gap opens above T2 under the row buffer (x 920 to 980 um, y 597 to
684 um), at x 1,173 to 1,188 um along T1's back, and three in the east
column. r60b routes without overflow but sends more nets round: 905
detour by more than 400 um (231 of them between the macros, against 110
in r60), and 171 nets cross T2's middle on TopMetal1 (r60: 152). The gap
lies under the row buffer, so a net that climbs through T2's gap still
has to go round the row buffer in the 40 um pin space, which is where
r60a overflows. r60a was stopped after its first global route, r60b in
the stage's repair.

r61 and r61a: a TopMetal1 stripe every 75.6 or 113.4 um
=======================================================

``flow/ccl/pdn.tcl`` with the TopMetal1 stripes' pitch for each net raised
from 75.6 um to 151.2 um (r61a) or 226.8 um (r61), width and offset as
before. Clones of 89dd48c with r60's floorplan database, 7 threads. The
floorplan's opening east of the rows keeps one stripe in both, whose
stacks the grid takes out as before (420 and 424 via shapes). The
placement stage gives r60's figures (-0.344 ns, TNS -66.9 ns); the clock tree stage ends at
-0.452 ns, TNS -1.3 ns, hold +0.027 ns in both (r60 at 8 threads: hold
+0.020 ns).

First global route, resources as the router counts them and the nets that
``flow/detours.py`` finds on the guides:

=========================  ==========  ==========  ==========
figure                     r60         r61a        r61
=========================  ==========  ==========  ==========
stripe every               37.8 um     75.6 um     113.4 um
overflow                   0           0           0
Metal2 resources           202,697     216,987     223,827
Metal4 resources           538,311     570,581     585,566
TopMetal1 resources        164,202     182,211     190,491
detours over 400 um        808         589         540
  of them east of macros   626         488         454
nets over T2 on TopMetal1  152         177         176
nets over T1 on TopMetal1  225         223         222
=========================  ==========  ==========  ==========

The global route stage, which repairs on the routed estimates:

=====  ==========  ==========  ==========  ===============
run    setup (ns)  TNS (ns)    hold (ns)   cells
=====  ==========  ==========  ==========  ===============
r60    -1.485      -396.4      -0.017      81,282 (71.0%)
r61a   -1.503      -192.8      -0.078      80,831 (70.7%)
r61    -0.961      -83.7       +0.003      80,591 (70.6%)
=====  ==========  ==========  ==========  ===============

r61's worst path runs from PE0's ``unlabeled_runs[1]`` into the
formatter's ``buffer_word1[0][7]``. Since r60's own figure differs by
0.8 ns from r59's on the same database, one run's WNS says little, but
the TNS falls in step with the detours.

Static drop, estimated by OpenROAD's ``analyze_power_grid -source_type
STRAPS`` on each placed database (slow corner, activity 0.2 at the inputs,
the flow's placement parasitics; a throwaway script, an estimate, not
sign-off's figure, which needs the final database):

=====  ==========  ==========
run    VDD         VSS
=====  ==========  ==========
r60    0.13%       0.13%
r61a   0.22%       0.27%
r61    0.39%       0.54%
=====  ==========  ==========

Commit eacc9aa takes r61's grid onto main, with the feed points that
``make power-sources`` writes from it (317 against 902) and the new
stripe places in the integration notes.

.. image:: r61_place.png

(Placement of r61, which gives r60's figures; the blue lines are the TopMetal1
stripes, one every 113.4 um. North is up.)

Detailed routing
================

r61's global route database went through the ``detail_route`` stage
(``make build/ccl/detail_route.odb NUM_THREADS=10``, iterations 0 to 8),
which saved its database 1 h 55 min after its start; for its last 20
minutes it shared the machine with r62's start. r60's went through the
same stage at 5 threads as the control, and was stopped in iteration 4
(the dashes below) to give its cores to r62's global route. Violations after each iteration:

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7      8
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
r59        64,088  24,617  22,953  6,898  3,912  2,806  2,132  1,901  1,742
r60        65,936  24,724  22,834  6,783  -      -      -      -      -
r61        51,015  19,415  17,736  5,698  3,810  2,973  2,520  2,212  1,762
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====

The sparser grid starts with fewer violations, but after iteration 8 it
has as many as r59. They have moved. r61's are counted with a throwaway
script by the macros' boxes widened by 10 um and by the rows' east end;
r59's are those of its record:

=====================  =====  =====
where                  r59    r61
=====================  =====  =====
over T2's word B       766    403
over T1's word B       292    145
east column            655    1,206
elsewhere              29     8
=====================  =====  =====

1,311 of r61's are shorts; by layer, 544 on Metal4, 521 on Metal2, 376 on
Metal5, 257 on Metal3 and 43 on TopMetal1. The east column's lie at the
merge region's west edge (x 1,700 to 1,800 um) at the middle band's
height, just above T2 (y 600 to 700 um) and just below T1 (y 900 to
1,150 um), where the PE regions' east reach, the opening and the merge
region meet; 762 of them are on Metal2.

.. image:: r61_drc_iter8.png

(r61's 1,762 violations after iteration 8, ``flow/drc_map.py``; macros
blue, unit regions green; north is up.)

Timing of r61's first routing stage
===================================

As in r59, the ECO stage's start pass extracted a copy of the saved
``detail_route`` database and ``flow/ccl/routed_sta.tcl`` timed it, in a
throwaway build folder at 4 threads. These are the flow's figures on its
own extraction, with 1,762 router violations left and before any ECO, not
sign-off's:

=======  ============  ==========  ===========  ==========
corner   setup (ns)    TNS (ns)    hold (ns)    hold TNS
=======  ============  ==========  ===========  ==========
slow     -0.893        -96.5       -0.015       -0.02
fast     +3.110        0.0         -0.098       -0.98
=======  ============  ==========  ===========  ==========

r59's first stage read -2.570 ns, TNS -737.7 ns at slow by the same
measure. The worst setup endpoints are merge engine 3's ``record_ready``
(-0.89 ns), engine 2's ``gather_a[52]`` and the merge unit's
``fold_pass[0]``.

r62: TopMetal1 at its real capacity on the sparser grid
=======================================================

Run r57 showed that TopMetal1 carries wires side by side only on about
every other 2.28 um track, and on the former grid global routing with
that capacity (adjustment 0.15) overflowed by 35 (r57d). r62 is a clone of
commit eacc9aa with the global route stage's TopMetal1 adjustment at 0.15,
on r61's clock tree database (5 threads; not committed).

Its first global route has no overflow, with 129,382 TopMetal1 resources
against r61's 190,491. 73 nets cross T2's middle on TopMetal1 (r61: 176)
and 157 cross T1's (r61: 222), and only two 7.2 um columns over the rows
carry three. The others go round: 863 nets detour by more than 400 um
(692 east of the macros, 105 round the rows' west end; r61: 540). The
global route stage ends at -2.202 ns, TNS -583.6 ns, hold -0.201 ns,
with 81,752 cells (71.2%) and 218 antenna diodes (r61: 10).

Its ``detail_route`` stage (10 threads) started beside r61's last
iterations. Its iteration 0 ended with 50,167 violations (r61: 51,015);
the stage had not ended when this record was written, and it ends with
the working period.

Not run: ``route_more``, ``route_end``, the cleanup and ECO stages, the
GDS, ``make signoff`` and ``make views`` on any of these databases;
sign-off's IR drop on the new grid.
