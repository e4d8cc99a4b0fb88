===================================================
r50: four RTL faults mended, and their first layout
===================================================

Why
===

Four faults of the RTL broke rules of the requirements, the block
specification, Baikal-CCL ports and registers and the integration notes,
each with legal input. All four are mended together, each with a test that
fails before its mend, and the block goes through a new layout run.

Faults and mends
================

Settings frozen after a one-beat frame (``ccl_sequencer.sv``, commit
f049c7d). The next frame's settings stayed frozen while any TUSER beat sat
in the input FIFO, and in DISCARD a lone TUSER beat leaves the FIFO only
when the beat after it arrives. The next frame's TUSER beat was then pushed
while the copy was frozen, so a write completed 1 us after a one-beat
frame was lost for that frame and, in a chain of one-beat frames, for as
long as the camera went on. ``MIN_AREA`` and ``FRAME_LINES`` are now taken
with each TUSER beat at its push, as the taps take the thresholds, and the
copy is frozen only while a TUSER beat waits behind a frame.

Merge queue stalling below its depth (``ccl_merge_queue.sv``, commit
e810599). The stall was raised when the queued merges, a held border merge
and the four merges still in the PE pipeline exceeded the depth, that is
from seven queued merges, while the storage held ten. The storage now has
four entries beyond ``MERGE_QUEUE_DEPTH`` and the stall is raised above
ten queued merges.

End of frame over budget with many records (``ccl_merge_engine.sv``,
``ccl_merge.sv``, ``ccl_format.sv``, commit a63d0df). In pass 3 an engine
stopped at every reportable root for a round trip of its own, scanned
nothing while the formatter's one-record buffer was full, and the strips
reported in turn, about 20 cycles a record. Pass 3 now streams both words
of every label in all four strips at once, a root's words wait in the
engine's gather registers until the formatter takes them, and the
formatter has two record buffers, so records leave back to back.

Reset race at the held buses (``ccl_cdc.sv``, commit c00b2c1). Each held
bus loaded on a gate of its domain's reset and two flops that the same
reset clears. Where the reset reached the gate later than the flops, the
enable was high during that skew. Each bus now loads on a registered flag
that its reset clears, so a reset can stop a load but never start one.

Tests
=====

==========  ===================================  ==========================================================
Fault       Test                                 Before the mend
==========  ===================================  ==========================================================
settings    bench run ``one_beat``               ``frame 1: unexpected or repeated region record: area 4
                                                 x 40..40 y 0..3``, for every pause from 2 to 12 us
queue       bench run ``queue_depth``            ``8 merges a line stalled the labelling for 72 cycles``
records     bench run ``records``                ``frame 1 ended 6237 cycles after its last beat, the
                                                 budget is 6144``
reset       ``tests/reset_race/run.sh``          ``core copied a mixed configuration``, 8 of 150 resets
                                                 with the gate inputs late; status crossing 44 of 150
==========  ===================================  ==========================================================

Sign-off's faults check plants each mend's reverse patch
(``tests/faults/``) into a copy of the project and expects the test to
fail. On c3dcdd8 it caught 4 of 4, and lock, design, bench, coverage
(99.46% of lines, 99.36% of branches) and mutants (26 of 30, 17 of 20
control) pass. Signoff's design check allows twelve bench runs, and the
three new ones made fifteen, so the bench takes several case files in one
run (``+case=scratches,frame_cut,boundary,runs,exhaustion``) and the list
has eleven. A run naming a missing case fails (``cannot open
tests/cases/nosuchcase.cfg``).

======================================  ==========  ==========
Figure (bench on the RTL)               Before      After
======================================  ==========  ==========
1,020 reported single pixels            14,961      3,760
1,017 records beside a region of four   14,936      3,768
one region of 1,020 labels (whole)      3,396       3,644
four_roots (fold budget test)           3,327       3,539
merges a line without a stall           7           12
comb run ``QUEUE_HIGH_WATER``           8/9/9/8     12/13/13/12
workload ``line_cycles``                640.00      640.00
======================================  ==========  ==========

The one-region frame and four_roots are slower by about 250 cycles,
because pass 3 now reads two words a label. The end-of-frame figures are
the worst of the frames the records run builds, not a bound over every
frame.

Layout run
==========

r50 is ``make signoff NUM_THREADS=12 SIGNOFF_FLAGS=--record`` in a clone
of main at b4f1011 with an empty build folder, started at 08:37. Its flow
files are those of r49 (commit 7721174).

=====================  ======  ================================  ===========================
stage (ended at)       cells   setup WNS / TNS, hold WNS (ns)    r49
=====================  ======  ================================  ===========================
synthesis (08:38)      56,888  .                                 55,615
placement (08:55)      72,663  -0.703 / -159.9, -0.547           -0.170 / -7.733, -0.525
clock tree (09:12)     76,095  -1.623 / -24.4, +0.026            -1.036 / -14.2, +0.026
global route (10:25)   77,370  -4.163 / -934.5, -0.379           -1.017 / -303.6, -0.066
=====================  ======  ================================  ===========================

Global routing has no overflow (demand 955,782 against r49's 886,912).

The scan stitching gives chains of 1,369 (0, 1, 3, 5) and 1,370 (2, 4, 6)
flops on ``clk`` and 259 on ``apb_clk``, 9,845 flops in all (9,617 before).

After placement the worst paths run from one engine's write lane through
the crossbar's write grant into engine 0's write data and stream count,
the path that the end-of-frame mend lengthened by about 0.3 ns after
synthesis. After the clock tree the three worst endpoints are engine 0's
``gather_a[34]``, ``[36]`` and ``[42]`` (-1.62, -1.36 and -1.04 ns; the
fourth is -0.48 ns). The path from ``add_a[22]`` runs through a chain of
45 ``sg13g2_buf_1`` rebuffers placed within about 30 um of each other
(x 1,878 to 1,891 um, y 370 to 401 um), which the stage's second full
setup round put in: its log reads -0.252 ns after that round and -0.230
after the sizing round, and the stage's report, after detailed placement,
-1.623 ns. The stage takes such chains out only after its first round.

The global route stage's repair came to -2.064 ns, TNS -211.6 ns, with
gather_a[34] still worst. Its hold repair then put 6 delay cells in, one
of them (``hold29828``, ``sg13g2_dlygate4sd3_1``) in series at the driver
of ``u_sequencer.pe_frame_start``, which fans out to all four PEs. After
legalization the flop drove 0.670 pF at a 4.2 ns slew and the delay cell
0.527 pF, with a 4.4 ns delay, and every path from the frame start into
PE1's ``labels_used`` and ``next_label`` failed by 3.5 to 4.2 ns::

  u_sequencer.pe_frame_start$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)   2.957    5.956
  hold29828/X (sg13g2_dlygate4sd3_1)                            4.386   10.342
  ...
  u_pe[1].u_pe.labels_used[8]$_DFFE_PN0P_/D                             15.836
  -4.163   slack (VIOLATED)

Detailed routing was started at 10:25 and stopped at about 10:40 without
a result, because the timing was far from met. The global route stage
now repairs the load limits once more after the hold cells, with sizing
but no new buffers on the setup paths.
That stage was started again on r50's clock tree database at 11:30 (r50b),
and the working period ended before it did, so the change is not judged.

.. image:: r50_place.png

Not done
========

No routed database, ECO stage or sign-off of the mended RTL exists. The scan shift, four-state and clock
skew checks of the final netlist, the gate-level bench and the crossings
check have not been run on a layout of the mended RTL. The rebuffer chain
on ``gather_a`` is the first thing to take out of the clock tree stage.
