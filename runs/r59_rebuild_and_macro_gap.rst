==================================================================
r59: the layout rebuilt on a new machine, and a gap in the rows
==================================================================

Why
===

Run r58 saved the second routing stage of main's RTL (443 violations) in
a build folder that did not outlive the machine. The working period began
on a new machine with an empty ``/var/cache``, so the chain had to be
rebuilt from the committed files. While it ran, six global routing
probes tested whether a vertical channel through the middle stack lets
global routing keep to TopMetal1's real capacity, which run r57 gave as
the cause of the routing tail over the word B macros.

r59: main's flow from an empty build folder
===========================================

A clone of commit 39eab64 with an empty build folder, at the thread counts
of r55: 8 threads to the clock tree stage, 7 for the global route stage
and 8 for detailed routing.

============  ==========  ==========  ==========  ==============  ============
stage         setup (ns)  TNS (ns)    hold (ns)   area            r55 setup
============  ==========  ==========  ==========  ==============  ============
place         -0.344      -66.9       -0.556      75,815 cells    -0.344
clock tree    -0.452      -1.3        +0.028      79,662 cells    -0.452
global route  -2.301      -638.3      -0.040      1,459,224 um2   -1.574
============  ==========  ==========  ==========  ==============  ============

Placement and the clock tree give r55's setup figures. The global route
stage, with the same script at the same thread count, does not (r55:
-1.574 ns, TNS -435.7 ns, hold -0.453 ns, 1,450,176 um2): it ends at
-2.301 ns with 81,491 cells, 71.1% utilization and no overflow. Its worst
path runs from engine 0's ``record_ready`` to the formatter's
``buffer_word0[*][27]``. ``flow/detours.py`` on its guides counts 1,266
nets that detour by more than 200 um and 804 by more than 400 um (631 of
them east of the macros, 97 between and 76 round the rows' west end), and
152 nets across T2's middle and 223 across T1's on TopMetal1.

Detailed routing (``make build/ccl/detail_route.odb NUM_THREADS=8``):

=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7      8
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====
r56        64,789  25,312  23,110  7,225  4,241  3,124  2,509  2,076  1,762
r59        64,088  24,617  22,953  6,898  3,912  2,806  2,132  1,901  1,742
=========  ======  ======  ======  =====  =====  =====  =====  =====  =====

The stage saved ``detail_route.odb`` with 1,742 violations at 10:22, 2 h
47 min after its start (r57e, the same stage at 12 threads, took 1 h 53
min). They lie where r56's and r58's did: 766 over T2's word B (x 864 to
1,660 um, y 480 to 640 um), 292 over T1's word B and 655 in the east
column, 29 elsewhere. By layer: 791 on Metal4, 409 on Metal5, 347 on
Metal2, 96 on Metal3 and 62 on TopMetal1; 1,230 are shorts.

.. image:: r59_drc_iter8.png

(The 1,742 violations after iteration 8, ``flow/drc_map.py``; macros blue,
unit regions green; north is up.)

``route_more`` then started on that database at 8 threads. It needs about
four hours, longer than was left of the working period, which stops it
with nothing saved.

Timing of the first stage
=========================

As in r58a, the ECO stage's start pass extracted a copy of the saved first
stage and ``flow/ccl/routed_sta.tcl`` timed it, in a throwaway build
folder at 4 threads (its first run ended without output and was
repeated). These are the flow's figures on its own extraction, with 1,742
router violations left, not sign-off's:

=======  ============  ==========  ===========  ==========
corner   setup (ns)    TNS (ns)    hold (ns)    hold TNS
=======  ============  ==========  ===========  ==========
slow     -2.570        -737.7      -0.026       -0.03
fast     +3.283        0.0         -0.039       -0.27
=======  ============  ==========  ===========  ==========

The worst setup paths end in the formatter's ``buffer_word0[*][27]``, as
after the global route stage. Against r58a (r55's database: -1.722 ns,
hold -0.321 ns at fast) setup is worse and hold is nearly met.

Probes: a gap between the words
===============================

Each probe ran the flow towards the global route stage in a clone of
39eab64 with the changes below, at 3 to 6 threads. None is committed.
The gap is ``macro_gap`` in ``flow/ccl/setup.tcl`` (30 um on main, of
which the two halos take 20), and the TopMetal1 adjustment replaces the
global route stage's 0.0.

=====  =============================  ============  ============  ==============
run    change                         clock tree    overflow      where
                                      setup (ns)
=====  =============================  ============  ============  ==============
r59a   gap 70 um, TopMetal1 0.33      -0.839        37            gap exit, T1
r59b   gap 110 um, TopMetal1 0.33     -2.760        55,080        east column
r59c   r59a, row buffer at the        not reached   not reached   placement
       rows' east end
r59d   r59a, row buffer at the        -0.993        116           rows' ends
       rows' west end
r59e   gap 70 um, TopMetal1 0.15      -0.839        24            gap exit, T1
r59f   r59e, placement blockage       not reached   not reached   global
       over the gap                                               placement
=====  =============================  ============  ============  ==============

A gap of 70 um moves word B 40 um east and leaves an east column of 555.7
um. In r59a and r59e the overflow lies in two places: where the gap opens
above T2 into the row buffer's 40 um pin space (x 900 to 950 um, y 590 to
660 um), and along T1's back east of the row buffer (x 1,100 to 1,500 um,
y 840 to 910 um). Both adjustments leave TopMetal1 about two tracks a
gcell (110,545 and 103,938 tracks against 164,202 without), so they route
alike. A gap of 110 um leaves an east column of 515 um, too narrow for
the merge unit: the clock tree stage ends at -2.760 ns, TNS -1,052.0 ns,
and global routing overflows all over the column.

Moving the row buffer off the gap failed both ways. Against the rows'
east end (r59c) it drew the band's logic apart: the placement stage's
repair inserted 67,275 buffers in 12,055 nets (16,851 in 4,342 in r59a),
and the run was stopped in that stage after an hour. At the west end
(r59d) the nets crowd the rows' ends instead, and the probe overflowed by
116 at x 1,600 to 1,700 um and beside the west edge.

.. image:: r59e_place.png

(Placement of r59e; north is up. The gap's rows hold cells, whose pins
take Metal2 in the channel that the gap was meant to open.)

The placer fills the gap with cells, because only the halos keep it free.
r59f put a placement blockage (``odb::dbBlockage_create``) over the gap of
each row in the floorplan stage, and global placement diverged in the
crossbar's region group::

  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
  resulting in an invalid step length (Inf or NaN).

Its overflow had stood at 1.339 for the last few hundred iterations while
the density penalty grew. Rows cut out of the gap, instead of a blockage
over them, and more room at the gap's exit above T2 are still to be
judged at the global route stage.

Not run: the routing stages after ``detail_route`` to the end, the cleanup
and ECO stages, the GDS, ``make signoff`` and ``make views``; detailed
routing of any probe.
