=============================================================
r49: main's flow from an empty build folder on a new machine
=============================================================

Why
===

The machine was replaced between working periods, and its build folder
went with it, run r48's routed database included. Main's flow (commit
7721174) had to be built again from its committed files.

Run
===

r49 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a clone
of main at 7721174 with an empty build folder, started at 18:31. The flow
files of every stage up to global routing are those of commit a9a0025
(runs r45 and r46; ``git diff`` shows no change to them or to their
common files since), so the stages before detailed routing were expected
to repeat r45.

Stages before detailed routing
==============================

=====================  ======  ================================  =====================
stage (ended at)       cells   setup WNS / TNS, hold WNS (ns)    r45
=====================  ======  ================================  =====================
synthesis (18:33)      55,615  .                                 55,615
placement (18:50)      70,271  -0.170 / -7.733, -0.525           -0.170 / -7.7
clock tree (19:00)     73,796  -1.036 / -14.2, +0.026            not recorded
global route (19:23)   75,136  -1.017 / -303.6, -0.066           -1.385 / -306.3, -0.120
=====================  ======  ================================  =====================

Figures at slow; the global route stage has 0 overflow in both runs.
(Synthesis counts the nine macros among its cells.) The global route
stage's first routing had a demand of 886,912 against r45's 891,305, and
the stage ended with 1,342,270 um2 of cells against r45's 1,342,008. So
this machine's tools gave another clock tree or global routing than r45's
machine from the same flow files; which step first differs was not traced
(the placement figures agree to the digits that the reports carry).

Detailed routing
================

Detailed routing began at 19:23 (pin access 5 min, track assignment 1
min) and its iteration 0 at about 19:30. Violation records per iteration,
counted as in the records of runs r43 to r46 (all, Metal4 in row T1's
macros east of x 1,400 um, and the opening east of the rows):

============  ======  ======  =====  =====  =====  ===  ===  ===  ===
Iteration     1       2       3      4      5      6    7    8    9
============  ======  ======  =====  =====  =====  ===  ===  ===  ===
r49 all       15,058  14,888  3,651  1,546  1,065  945  802  704  546
in T1         188     151     153    153    152    148  151  148  138
opening       882     1,182   759    543    374    374  368  313  244
r46 all       15,071  14,792  3,921  1,820  1,200  .    746  .    462
============  ======  ======  =====  =====  =====  ===  ===  ===  ===

(A dot: not counted for r46.)

Iteration times (minutes): 30 for iteration 0, then 19, 20, 18, 10, 14, 20, 39 and 26 for iterations 1 to 8. r46 took 2 h 35 min for its
iterations 1 to 14, and r49 2 h 46 min for its iterations 1 to 8: from
iteration 6 on, its iterations ran long on one worker (load average about
1 for most of iteration 7), and its counts stay above r46's (546 against
462 after iteration 9).

.. image:: r49_drc_iter9.png

(Violations after iteration 9, ``flow/drc_map.py``; macros blue, unit
regions green; north is up.) They lie where r46's lay: the east end of
PE1's word B macro in row T1 and the opening east of the rows, with the
merge region's west edge beside it.

State
=====

When this record was written (23:21) the run was in detailed routing
iteration 10 (489 violations at 70% of it); it is stopped with the working
period, so it writes no routed database; the build folder keeps the
stage databases up to global routing. No ECO stage and no sign-off of the
current flow has been run.

Next
====

- A full ``make signoff`` of this flow takes about 1 h to global routing,
  5 h of detailed routing at 12 threads, about 2 h of ECO and 45 min of
  sign-off, longer than a working period; its stages carry over only in a
  kept build folder. With r49's global route database kept, detailed
  routing starts the next period, and the ECO stage and sign-off follow in
  the one after.
