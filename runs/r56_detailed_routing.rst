=============================================
r56: detailed routing of r55's database again
=============================================

Run r55's global route database (main's RTL with all five mends, flow
of commit d76565f) was routed again by the detailed routing stage, from
the same cached stage databases, at 12 threads. The stage started at
detailed routing, so the stages before it were not redone.

Violations after each iteration (``-output_drc`` reports):

=========  ======  ======  ======  =====  =====  =====  =====  =====
Iteration  0       1       2       3      4      5      6      7
=========  ======  ======  ======  =====  =====  =====  =====  =====
r56        64,789  25,312  23,110  7,225  4,241  3,124  2,509  2,076
=========  ======  ======  ======  =====  =====  =====  =====  =====

=========  =====  =====  ====  ====  ====  ====
Iteration  8      9      10    11    12    13
=========  =====  =====  ====  ====  ====  ====
r56        1,762  1,594  911   745   551   441
=========  =====  =====  ====  ====  ====  ====

Iterations 0 to 5 repeat r55 (7 threads) exactly. Iteration 13 ended
5 h 08 min after the start, and iteration 9 alone took 51 minutes with a
few workers left running. The run was stopped in iteration 14 at the
end of the working period, with no database saved. For comparison, r46
had 462 violations after iteration 9 and 109 after iteration 15.

After iteration 9, 1,594 violations were read by layer and place. About
520 were Metal4 and Metal5 shorts to ``VSS`` and ``VDD`` over the word B
macros of row T2 (x 950 to 1,000 um and 1,300 to 1,400 um, y 500 to 620
um), 46 of them against ``u_pe[2].u_pe.u_table.u_word_b.u_macro`` itself.
The Metal2 and Metal3 violations (about 640) lay along the west edge of
the merge region (x 1,750 to 1,800 um, y 550 to 1,050 um) and in a cluster
near (2,000, 700) um, in merge engine cells.

.. image:: r56_drc_iter13.png

(Violations after iteration 13, ``flow/drc_map.py``; macros blue, unit
regions green; north is up.)

At this rate detailed routing of this database does not end within one
working period, so its tail has to come down before the ECO stage and
sign-off can follow. Not run: the ECO stage, sign-off, any change to the
flow.
