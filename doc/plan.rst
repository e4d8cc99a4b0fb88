==============================
Baikal-CCL block specification
==============================

Baikal-CCL labels the connected regions of a line-scan image while the
pixels stream in, and reports each region's area, first moments and bounding
box when the frame ends. A 2,048-pixel line arrives as 512 beats of four
pixels, one per camera tap. Each tap feeds its own labelling unit (PE),
which owns a 512-column strip, and the four PEs work in lockstep on the same
column. A merge unit joins regions across the strips, and at the end of the
frame it folds every provisional label into its region and sends the
results.

This is the IHP SG13G2 port, closed at 115 MHz. The same RTL is synthesized
for sky130 as a reference. Everything seen at the ports and registers is
specified in Baikal-CCL ports and registers.

Data flow
=========

==============================  ===========================  =====  ============================================
Unit                            Module                       Count  Job
==============================  ===========================  =====  ============================================
tap front end                   ``ccl_tap``                  4      threshold compare, 8-entry FIFO of two bits
                                                                    (foreground, seed) and the markers
line and frame sequencer        ``ccl_sequencer``            1      pin registers, ``s_axis_tready``, beat and
                                                                    line counts, one PE cycle per column
labelling PE                    ``ccl_pe``                   4      neighbour window, label choice, run
                                                                    accumulator, allocator, merge queue
table controller                ``ccl_table``                4      read-modify-write of a record in two
                                                                    macros, crossbar port
merge unit                      ``ccl_merge``, ``ccl_xbar``  1      four merge engines, 4x4 crossbar, the
                                                                    end-of-frame passes
output formatter                ``ccl_format``               1      records and summary into the output slice
register file and crossings     ``ccl_regs``, ``ccl_cdc``    1      APB slave on ``apb_clk``, two crossings
==============================  ===========================  =====  ============================================

The sequencer turns the four FIFO heads into PE cycles, so a stall of one PE
stalls all four and the FIFOs absorb the beats in flight. It counts columns
and lines itself, which keeps a malformed line from leaving stale labels in
the row buffer.

Each PE chooses a label for every foreground pixel in one cycle, because the
next pixel's left neighbour depends on it, and accumulates the run. At the
end of a run it sends one update to its table controller, placed beside it.
Merge requests go into the PE's merge queue, and the merge engines drain the
queues through the crossbar in the port cycles that updates leave free. When
the frame ends, the merge unit flattens every label to its root, adds every
record into its root and sends each qualifying root to the formatter. The
stream is held while it does so.

A line takes 512 cycles and the camera normally idles for 128 after it, so a
line arrives every 640 cycles, 179,700 lines per second at 115 MHz. The
merges of a line drain mostly in that blanking.

Labelling
=========

The row buffer holds the previous line's labels, one byte per strip. The PE
reads it three columns ahead, because a read reaches its pin-edge flop two
cycles after the address and the window needs up-right one column ahead.
On a frame's first line the previous line reads as background. Up-left at
column 0 and up-right at column 511 also read as background, since the
merge unit joins the strips.

A run takes the first labelled neighbour among up-left, up and up-right at
its first pixel, else a new label. Every other upper label that the run
meets raises a merge with its first upper label, the anchor.

Labels go back into the row buffer eight columns late (the entry for column
c is written in the PE cycle of column c + 8). The delay lets a run that
started with a new label and meets an upper label within eight columns take
that label. Its pending entries are rewritten, and the new label goes back
to the allocator, which only ever takes back its newest label. Without this,
a one-pixel scratch descending to the left would take a new label on every
line and use up the strip's 255 labels in 255 lines. A new-label run that
meets its first upper label later keeps its label and writes it with the
parent already set to the anchor. So every queued merge names labels whose
records were written on an earlier line. The complete rules, including what
happens when no label is free, are in Baikal-CCL ports and registers,
section Labelling.

Worked example
--------------

Three lines of strip 0, columns 0 to 11, with foreground as ``#`` and the
label that each column ends with below it:

.. code-block:: text

   column           0 1 2 3 4 5 6 7 8 9 10 11
   line 0 pixels    . # # . . . . . . # #  .
   line 0 labels    0 1 1 0 0 0 0 0 0 2 2  0
   line 1 pixels    . # # . . . . # # # #  #
   line 1 labels    0 1 1 0 0 0 0 2 2 2 2  2
   line 2 pixels    . # # # # # # # # # .  .
   line 2 labels    0 1 1 1 1 1 1 1 1 1 0  0

On line 0 both runs see background above and take new labels 1 and 2. On
line 1 the run at columns 1 and 2 takes label 1 from above. The run from
column 7 sees nothing above its first pixel and takes new label 3. At column
8 its up-right neighbour is label 2, one column after the start, so the run
adopts 2. Columns 7 and 8 are rewritten to 2 before they reach the row
buffer, and label 3 goes back. On line 2 the run from column 1 takes label 1.
At column 6 its up-right neighbour starts the run of label 2, so the PE
queues the merge (1, 2).

Before the fold, record 1 holds area 13 and record 2 area 7. The merge links
2 under 1, and the fold adds record 2 into record 1. The region is reported
with area 20, x from 1 to 11, y from 0 to 2, sum of x 115 and sum of y 25,
and the summary counts two labels used. Had the run on line 1 met label 2
eight or more columns after its start, it would have kept label 3 with
parent 2, and three labels would be used.

Strip borders
-------------

At each line end every PE holds the labels of its first and last columns on
this line and the previous one. Each of the three borders raises at most one
merge per line. The merge waits in a one-entry holding register until both
records have been written (eight cycles after the line end) and the queue's
write port is free, so it never collides with a merge from the PE. The last
line of a frame gets its border merges like any other.

Records
=======

A global label id is the strip (2 bits) and the PE's label (8 bits). A
label's 128-bit record fills one 64-bit word in each of the PE's macros,
word A in ``u_word_a`` and word B in ``u_word_b``. Parent, ymin and the
flags fill bytes 0 to 2 of word B, which run updates never write, so a merge
link can write them alone. The other fields fill word A and bytes 3 to 7 of
word B.

The widths hold the largest frame, 2,048 x 1,024. A provisional record uses
strip x (0 to 511) and a root's folded record frame x (0 to 2,047). The sums
are largest when every pixel is foreground.

===========  ============================================  ==========  ==============================================  ==========
Field        Largest provisional value                     Bits        Largest folded value                            Bits
===========  ============================================  ==========  ==============================================  ==========
parent       global id 1,023                               10          not kept
ymin, ymax   1,023                                         10 + 10     1,023                                           10 + 10
area         512 x 1,024 = 2^19                            20          2,048 x 1,024 = 2^21                            22
sum of x     1,024 x (0 + ... + 511) = 133,955,584 < 2^27  27          1,024 x (0 + ... + 2,047) = 2,146,435,072       31
                                                                       < 2^31
sum of y     512 x (0 + ... + 1,023) = 268,173,312 < 2^28  28          2,048 x (0 + ... + 1,023) = 1,072,693,248       30
                                                                       < 2^30
xmin, xmax   511                                           9 + 9       2,047                                           11 + 11
seed, flag                                                 1 + 0                                                       1 + 1
total                                                      124 of 128                                                  127 of 128
===========  ============================================  ==========  ==============================================  ==========

The folded sum of x has the least margin, 1,048,576 below 2^31. A run is at
most 512 pixels, so an update carries a 10-bit area, a sum of x below 2^17
and a sum of y below 2^19.

A record is a root when its parent is 0 or its folded flag is set. A parent
always has a smaller global id than its child, so a region's root is its
smallest label.

Table updates
=============

The PE knows that a pixel ends its run one pixel ahead, from the next
column's foreground bit. In the cycle after the run's last pixel it raises
``upd_valid`` for one cycle with the label, area, sums, box, seed flag and
line. A new label is written whole, without a read. Any other update is a
read-modify-write:

1. read both words in cycle r, the ``upd_valid`` cycle,
2. capture them in the pin-edge flops in r + 1,
3. add, compare and combine the fields in r + 2,
4. write back in r + 3, or in r + 4 when a read holds r + 3.

The requirements bound the time from a run's last pixel to its write at five
cycles, which is r + 4. Within a line, runs end at most every two cycles
because a run needs a background pixel after it, so ``upd_valid`` pulses are
at least two cycles apart.

Two cycles apart, reads fall in every other cycle and each write at r + 3
falls between them. Three cycles apart, one update's write at r + 3 meets
the next update's read. One of them has to move. Only the write can, using
the one spare cycle of the bound, because a late read pushes its write out
and the delay adds up along the line:

=======  ==========  ====  ======================  ========================
Update   Last pixel  Read  Write (write moves)     Write (read moves)
=======  ==========  ====  ======================  ========================
A        0           1     5, as B reads in 4      4
B        3           4     7                       8, read at 5
C        5           6     9                       9
D        7           8     11                      13, read at 10, too late
=======  ==========  ====  ======================  ========================

So every read goes in its ``upd_valid`` cycle, and every write goes at r + 3
unless a read holds that cycle, and then at r + 4. This always fits. Reads
never meet each other. Of an update's two write slots at most one holds a
read, and no other write wants them, because the slots of an update two or
more cycles older end by r + 2.

An update can read a label while an older update to the same label is still
in flight. It then takes the newest result for that label from the add or
write register, never the stale read. An update two cycles older writes
after this read, one three cycles older writes in the cycle after it, and
one four cycles older has already written. The first two cannot both exist,
so one forwarding source is enough. An assertion in ``ccl_table`` checks the
five-cycle bound on every update.

The idle PE cycle between lines keeps the pulses two cycles apart across a
line end. Without it, a run ending at column 511 followed by one-pixel runs
at columns 0, 2 and 4 of the next line would put reads in cycles r, r + 1,
r + 3 and r + 5. The first write moves to r + 4, and the second update finds
both of its slots taken and is written six cycles after its run. The idle
cycle costs one cycle in 513 on back-to-back lines and nothing when the
camera leaves blanking.

Crossbar requests use the port cycles that updates leave free. Updates never
write the parent bytes and merge links write nothing else, so an update and
a link on one record can overlap in any order.

Merges
======

The merge unit has one engine per PE queue. An engine finds the roots of
both labels with path halving and links the root with the larger global id
under the one with the smaller id. The link is a conditional write at the
target's table, which reads the target and writes the new parent only if the
target is still a root. Between that read and write the table refuses other
crossbar requests, but run updates keep their slots. A link that finds its
target no longer a root restarts that merge's find from the target. Each
engine keeps up to four merges in flight, so the table ports, not the round
trip, set the drain rate.

A merge whose labels are roots or children of roots costs about four port
cycles: a read to find each root, and a read and a write for the link. Each
further level on either path adds a read and a halving write. In the worst
case the updates take every port cycle of the line, and about 123 of the 128
blanking cycles remain after the last update. A full queue of depth D drains
in about 4D port cycles, which fits for D up to 30 (120 cycles) and not at 32
(128 cycles). Each queue has four entries beyond ``MERGE_QUEUE_DEPTH`` for
the merges that are still in the PE when a stall begins. When a queue holds
more than ``MERGE_QUEUE_DEPTH`` merges, the sequencer holds the PE cycles of
all four PEs until it holds no more than that (Baikal-CCL ports and
registers, section Where requests meet).

``MERGE_QUEUE_DEPTH`` is how many merges a strip can raise in a line before
the stream stalls. The requirements accept 8 to 32, and the drain rate limits
it to 30. Each entry costs about 180 cells over the four PEs.

==============================  ==========================================
``MERGE_QUEUE_DEPTH``           Value
==============================  ==========================================
planned                         16, which drains in about 64 cycles
final                           10
==============================  ==========================================

At the final value the workload's fullest queue holds five merges
(``QUEUE_HIGH_WATER`` 5, 3, 3 and 3), so it runs without a stall. The comb
and workload runs of the testbench print the queue high-water marks and
``line_cycles``, and the queue_depth run checks that ten merges a line in
one strip never stall the stream.

End of frame
============

The fold starts when the sequencer has ended the frame, every PE has
written the updates of its last line and queued that line's border merge,
every queue is empty and every engine is idle. It makes three passes over
every allocated label of every strip.

1. Each non-root label finds its root without writing on the way, then
   writes its parent once, with that root. Path halving is off here, because
   a late halving write could re-point a label that another engine has just
   flattened. Each root is rewritten in the folded format, with 512k added
   to its x fields and 512k times its area added to its sum of x, for strip
   k.
2. Each non-root record is converted the same way and added into its root.
   Area and sums add, xmin and ymin take the minimum, xmax and ymax the
   maximum, and seed the OR. Each engine gathers the records of
   consecutive labels bound for one root and sends one addition per word
   when the root changes or its scan ends, so adds bound for different roots
   no longer alternate at one table. ymin needs the minimum because a region can start in a
   strip whose labels have larger ids than the strip it reaches later.
3. Each engine streams the reads of words A and B of every label of its
   own strip, as in pass 2, and the four strips are scanned at once. A
   root's two words load the engine's gather registers. If the root holds a
   seed pixel and its area is at least the frame's ``MIN_AREA``, the gather
   keeps it as a record until the formatter takes it. Otherwise it counts as
   dropped. A root that arrives while the gather still holds a record is
   dropped from the stream, and the scan returns to it once the record has
   been taken, which costs a crossbar round trip of nine cycles. The lowest
   engine with a record offers it, so records leave in a free order.

The formatter then sends the summary and the sequencer returns to DISCARD.

Two kinds of frame take longest. In the first, one region uses all 1,020
labels, with its root in strip 0. Finds overlap across labels, so the port
of the root's table sets the time, with ``m_axis_tready`` held high:

=====  ===================================================  ==================
Pass   Work at the root's table                             Cycles (estimate)
=====  ===================================================  ==================
1      1,019 root reads ending other labels' finds, 255     1,530
       own reads, 254 parent writes, one folded rewrite
2      1,019 records of two 64-bit crossbar beats each      2,040
3      510 reads on every table in parallel, one record     520
all    with the summary                                     4,090
=====  ===================================================  ==================

Roots that share a table are the harder case for pass 2. Four regions of 987
labels in all, rooted in the same table, took 7,365 cycles before the
engines gathered their additions, because adds bound for different roots
alternated at that table. That frame is the test case four_roots, which
``tests/fold_budget/run.sh`` runs in the landing checks and in
``make signoff``, failing over 6,144 cycles. It now folds in 3,539 cycles.
The gather adds an input register per word ahead of each engine's adder and
about 5,400 cells in all (55,615 after synthesis).

In the second kind, every label is a region that is reported. A record is
two 64-bit beats, so 1,020 records need 2,040 cycles at the port. Passes 1
and 2 then work on all four tables at once and take about 1,700 cycles,
and the scan of pass 3 runs under the output.

The bench run records plays both kinds and mixtures of them in which every
frame uses all 1,020 labels, and prints each frame's end of frame, from its
last accepted beat to its summary's last beat with ``m_axis_tready`` held
high. It fails over 6,144 cycles, and also when a frame of at least 64
labels, each a reported region, leaves more than one idle cycle in 16 beats
on ``m_axis`` from its first record beat to its summary's last beat. These
figures were measured on the RTL with ``tests/fold_budget/run.sh``, which
runs that test beside four_roots:

=====================================================  =======  ======
Frame of the records case                              Records  Cycles
=====================================================  =======  ======
one region of 1,020 labels rooted in strip 0           1        3,644
one region of 768 labels beside 252 single pixels      253      3,649
one region of 512 labels beside 508 single pixels      509      3,681
one region of 256 labels beside 764 single pixels      765      3,640
one region of 4 labels beside 1,016 single pixels      1,017    3,750
1,020 single pixels on one line                        1,020    3,740
1,020 single pixels below the seed threshold           0        2,211
=====================================================  =======  ======

The worst case we know is the frame of 765 single pixels in strips 0 to 2
beside 127 regions of two labels in strip 3, which ends in 3,922 cycles. The
planned budget is 6,144 cycles (53.4 us), under ten line times. It is the
frame blanking a camera must leave after a frame's last line so that the
next frame's first beat does not wait.

Output
======

The formatter holds up to six records in a ring of buffers and sends two
64-bit beats per record into a register slice. Its ready comes from its own
flops, so records leave back to back. ``m_axis_tvalid`` and ``m_axis_tdata``
come from flops, and ``m_axis_tready`` drives only the slice's load enable
and pop, so a beat is sent exactly once whatever the ready does.

A stalled sink stalls pass 3. The formatter fills, each engine's gather
keeps its record, and the next root that an engine reads is dropped until
that record is taken. When the sink takes beats again, a buffer is free two
cycles later and takes the engine's record, so the formatter holds six
records (twelve beats) while the engine's next record is still nine cycles
away. The lowest engine with a record is served first, so after a stall
the port can wait for the scan of one strip, and back-pressure lengthens the
end of frame by the cycles it holds and, in the frames we know, by at most
391 cycles more. The six buffers take about 2,800 cells after synthesis.

The formats are in Baikal-CCL ports and registers, section Output records.

Special cases
=============

Label exhaustion
   The allocator gives nothing once its counter reaches 256. A run that
   starts without a label adopts the first upper label it meets, at any
   column, with all its pixels, and returns nothing. Its entries already
   written stay background. A run that meets no label is lost and counted.

Malformed input
   The sequencer fills short lines with background without taking beats,
   drops the beats after column 511 until TLAST, and ends a frame at
   ``FRAME_LINES`` or at an early TUSER. A TUSER beat is never consumed by
   the frame it ends. It waits at the FIFO head and starts the next frame.
   Between frames, beats are dropped and counted until a TUSER beat.

Settings
   The taps compare pixels as they are pushed, so they load the thresholds
   when a TUSER beat is pushed. The sequencer's frame registers take
   ``MIN_AREA`` and ``FRAME_LINES`` from the same copy, at that push when
   no frame is ahead of the beat, or else when the summary of the frame ahead
   has been sent. They can't wait for the beat to leave the FIFO, because a
   lone TUSER beat in DISCARD stays there until the next beat arrives (the
   PE needs the next column's foreground with each pixel). While a TUSER
   beat waits behind a frame, the sequencer freezes its copy of the
   settings, and every TUSER beat pushed meanwhile gets that copy.
   ``MIN_AREA`` then travels with its frame to the fold.

Core reset
   ``s_axis_tready`` stays low after a core reset until the first
   configuration copy has arrived. Otherwise a camera waiting with a TUSER
   beat would have its frame labelled with reset values.

Memories
========

===========================================  ===============================  ======================================
Instance                                     IHP macro                        Holds
===========================================  ===============================  ======================================
``u_pe[k].u_table.u_word_a``, ``u_word_b``   RM_IHPSG13_1P_256x64_c2_bm_bist  one record word per label of strip k
``u_row_buffer``                             RM_IHPSG13_2P_512x32_c2_bm_bist  previous line's labels, byte k for
                                                                              strip k, written on port A, read on B
===========================================  ===============================  ======================================

The kit choice lives only in ``ccl_sram_sp256x64``, ``ccl_sram_2p512x32``
and ``ccl_clock_gate``, one version each for IHP and sky130. Their interface
has byte write enables, because the sky130 macros mask by byte. BIST ports
are tied inactive and ``A_DLY`` and ``B_DLY`` are tied to 1, since the chip
tests these memories through the functional path.

SRAM timing
-----------

These figures come from the kit's Liberty views at 0.107 ns transition on
the clock and on the pin and 5 fF of load. Setup and hold are the worse of
rise and fall. The fast SRAM views exist only at -55 C, so the fast corner
pairs them with the cells' fast_1p32V_m40C view, and figures resting on that
pairing are marked in the port note.

==============================  =========  =========  =========  =========
ns                              1P slow    1P fast    2P slow    2P fast
==============================  =========  =========  =========  =========
read access, clock to output    5.20       1.90       6.61       2.41
address setup                   -0.60      -0.18      -0.60      -0.18
address hold                    0.85       0.34       0.85       0.34
data and bit mask setup         -0.77      -0.22      -0.80      -0.23
data and bit mask hold          0.99       0.37       0.98       0.36
MEN, WEN, REN setup             0.45       0.21       0.45       0.21
MEN, WEN, REN hold              0.41       0.19       0.41       0.19
==============================  =========  =========  =========  =========

1P is RM_IHPSG13_1P_256x64_c2_bm_bist and 2P is
RM_IHPSG13_2P_512x32_c2_bm_bist. Slow is slow_1p08V_125C and fast is
fast_1p32V_m55C. Hold grows with a slower clock edge and a sharper pin edge,
up to 1.38 ns on the address at slow, so the macro clock pins need sharp
edges.

Read paths are the tight ones. At slow, with 5% derate on the access, 0.26
ns uncertainty and the scan flop's setup of 0.32 ns, the 2P macro leaves
8.695 - 0.26 - 6.94 - 0.32 = 1.18 ns, and the 1P macro 2.65 ns, for clock
skew and the wire to the capturing flop. So every macro output goes straight
into a flop placed at the macro's pin edge.

Input hold is the other concern. A flop at the pin edge gives at least 0.27
ns from clock to output at slow and 0.12 ns at fast. Before any help, the
data and mask pins lack about 0.99 + 0.05 - 0.27 = 0.77 ns at slow and 0.30
ns at fast, and the address pins 0.63 ns and 0.27 ns, so the slow corner
governs. This concerns 1,170 pins: 136 address, data and mask pins on each
1P macro and 82 on the 2P macro. The clock tree feeds the macro clock pins
from an earlier branch than the flops that drive them. The input paths can
afford that advance, because their flops sit at the pin edge and their setup
is negative or small, and the read paths gain it. Delay cells at the pin
edge take the rest, with 2,000 cells in the budget.

The advance is 0.7 ns at slow. The clock tree script takes the macros off
the clock net while it builds the register tree, then gives each macro a
buffer beside its clock pin and hangs it on the point of the tree whose
arrival is closest to the mean arrival of the macro's own registers less
0.7 ns. Up to three rounds measure the result and move the buffer. The
address pins need 0.63 ns and get all of it. The data and mask pins need
0.77 ns, so delay cells take the last 0.07 ns plus the OCV of the branch. A
full 1.0 ns would have spared those cells, but at balanced clocks the worst
input slack of a table macro lies between -0.05 and +0.45 ns (run r10, on a
trial placement), because every macro input is a four-way port multiplexer
decided in the same cycle, and the input paths cannot give up more. At fast
the tree is about half as deep, so the advance is about half too, against
the 0.30 ns that the data pins need there. The tree and the final database
report each macro's arrival against its registers'.

Clocks
======

=========  =========  ==================  =====
Clock      Port       func                shift
=========  =========  ==================  =====
clk        clk        8.695 ns (115 MHz)  40 ns
apb_clk    apb_clk    20 ns (50 MHz)      40 ns
=========  =========  ==================  =====

The two clocks are asynchronous. Uncertainty is 0.26 ns for setup and 0.05
ns for hold in both modes, with 5% OCV derate on cells and nets. Setup and
hold are met at slow_1p08V_125C and fast_1p32V_m40C, and power is read at
the typical corner. Clock gates are instantiated through
``ccl_clock_gate``, with the test enable on ``scan_en``, for each PE's
pipeline, each table controller, the merge unit, the formatter and the
register file's write path.

The tree is built with leaf clusters of eight sinks at most, because the
kit's Liberty limits every output to a fanout of 8. After the builder, three
rules keep the clock pins within the slew limit of 150 ps and the port
registers within the port skew limit. A leaf net whose registers spread over
more than 150 um gets a buffer for each group of them within 60 um. A register hung directly on a net that also drives
tree buffers gets a buffer of its own beside it. A port register of ``clk``
whose arrival at slow lies more than 0.3 ns from the mean of the port
registers is hung on a branch of its own, in the same way as a macro, from
the point of the ungated tree that puts it on the mean. Registers behind a
clock gate keep their place in the gated tree.

Port budgets
------------

============  =====  ======  ============================================
Ports         Edge   func    Left inside at slow
============  =====  ======  ============================================
``s_axis_*``  west   3.9 ns  4.2 ns from the pin to its register
``m_axis_*``  east   3.5 ns  4.6 ns from ``m_axis_tready`` to the slice
``apb_p*``    north  10 ns   9.4 ns of the 20 ns period
``scan_*``    south  2.0 ns  6.1 ns from the pin to the first flop
============  =====  ======  ============================================

In mode shift every port has 10 ns. Every output comes from a flop next to
its pin and every input goes into one, except ``m_axis_tready``, which
reaches the slice's load enable through a few gates. That path puts the
slice at the east edge.

Clock crossings
---------------

The only crossings are the configuration bus (49 bits of thresholds,
minimum area and frame lines) into ``clk``, the status bus (the read-only
fields) into ``apb_clk``, and the two resets. Each bus is copied by a
four-phase handshake, which the receiver starts and repeats continuously.

1. The receiver raises its request when its synchronized acknowledge is low.
2. The sender sees the request, holds its bus register and raises the
   acknowledge.
3. The receiver sees the acknowledge, captures the bus and drops the
   request.
4. The sender sees the request low and drops the acknowledge.

The sender loads its bus register from its live values only on a load
flag, which is set after a cycle in which its synchronized request and its
acknowledge were both low. The acknowledge rises only after a cycle without
a load, so the bus has been stable for a full sender cycle whenever it can
be captured. Requests and acknowledges pass two-flop ``ccl_sync`` stages. A
round passes each synchronizer twice and takes at most nine cycles of the
sending clock and eight of the receiving one, about 250 ns. A write that
just misses a load waits up to one round for the next, and the copy then
needs about 135 ns to be captured. The total stays under 400 ns, which gives
the 0.5 us bound in Baikal-CCL ports and registers. The constraints give the
held buses and the handshake lines a maximum delay of one period of the
receiving clock, because the handshake keeps them stable for two receiving
cycles before capture.

Resets
======

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk``
domain. Each is asserted asynchronously and released through
``ccl_reset_sync`` (two flops), which ``test_mode`` bypasses so that scan
drives the resets from the pins. Flops of wide data pipelines that a valid
bit qualifies have no reset.

The held bus registers of the crossings have no asynchronous reset. They
keep their value through a reset and load their defaults at the second
clock edge after the release. With an asynchronous reset a held bus could
change while the other domain captures it, giving a copy that is half old
and half default.

Their load flags (``cfg_load`` and ``status_load``) are flops that the reset
clears, and the reset drives no gate on the way to a load enable. The reset
reaches the handshake flops and any such gate at different times within its
maximum delay of one period. A gate reached late would let the bus load from
registers that the reset is already clearing, while the other domain still
sees the acknowledge and copies that word. With the flag the reset can only
stop a load, and a word loaded just before the flag clears is replaced by
the defaults before the next acknowledge.

Inside its own domain a reset needs no clock, because every control flop is
cleared asynchronously. The crossings set the minimum length. A core reset
clears the core's request at once. The register file sees the request low
after up to three ``apb_clk`` cycles and drops its acknowledge one cycle
later. If the core left reset before that, its acknowledge synchronizer,
which restarts at 0, would let it raise a new request that the register
file answers with the copy it already held instead of a fresh one. So a
core reset needs four ``apb_clk`` cycles, 80 ns. During that time the core
keeps its status bus stable, which covers a capture that the register file
is still finishing. An APB reset is the mirror case and needs four ``clk``
cycles, 35 ns.

We take 100 ns for both resets, with both clocks running. That is five
``apb_clk`` and 11.5 ``clk`` cycles, one ``apb_clk`` cycle more than the
longer need.

A core reset alone loses the frame in flight, keeps the stream stopped until
the core has fetched the current configuration again, and restarts the frame
count. An APB reset alone returns the registers to their defaults, which the
core takes with its next copy and uses from the next frame, while the frame
in progress keeps its settings. The details are in Baikal-CCL ports and
registers, section Resets.

Modes and scan
==============

========  =============  ============  ====================
Mode      ``test_mode``  ``scan_en``   Clocks
========  =============  ============  ====================
func      0              0             115 MHz and 50 MHz
shift     1              1             both 25 MHz
========  =============  ============  ====================

Scan is full. Every flop is replaced by a scan flop and stitched in
placement order into eight chains, from ``scan_in[7:0]`` to
``scan_out[7:0]``. Chains 0 to 6 hold the ``clk`` flops and chain 7 the
``apb_clk`` flops. No chain mixes clocks, and none ends on the first stage
of a synchronizer. The stitching script splits the ``clk`` flops into seven
vertical stripes of the die with equal flop counts. Each chain runs up the
west half of its stripe and down the east half, so both its ends lie near the
scan pins on the south edge, and it keeps the two stages of every
synchronizer next to each other. The frozen RTL had 8,833 flops, in chains
of 1,225 (0 to 6) and 258 (7) (run r07). With the RTL fixes made since, it
has 9,845: chains 0, 1, 3 and 5 hold 1,369, chains 2, 4 and 6 hold 1,370
and chain 7 holds 259 (run r50).

Sizes
=====

The requirements ask for about 31,000 standard-cell instances and nine SRAM
macros, flat. Before the RTL was written we estimated the units as follows.

===========================================  ===========================  ==========  ================================
Unit                                         Module                       Cells each  Total
===========================================  ===========================  ==========  ================================
tap front end, 4                             ``ccl_tap``                  200         800
labelling PE with a 16-entry merge queue, 4  ``ccl_pe``                   2,300       9,200
table controller, 4                          ``ccl_table``                2,500       10,000
merge unit and crossbar                      ``ccl_merge``, ``ccl_xbar``  5,500       5,500
output formatter                             ``ccl_format``               1,500       1,500
register file and crossings                  ``ccl_regs``, ``ccl_cdc``    1,500       1,500
line and frame sequencer                     ``ccl_sequencer``            500         500
after synthesis                              ``ccl_top``                              about 29,000
hold cells, reset and scan enable trees                                               about 4,000 more after placement
===========================================  ===========================  ==========  ================================

The estimate was corrected at the RTL freeze. The table below gives the
size of the frozen RTL per unit, and it replaces the estimate from now on.
The figures come from ``flow/unit_sizes.tcl``, which repeats the synthesis of
``make synth`` with the same library, settings and ABC script, keeps one more
module boundary (``ccl_fold``) and sorts the cells of the flat netlist by the
instance path of their unit. ``yosys -c flow/unit_sizes.tcl`` prints the
table and writes it to ``build/ccl/reports/unit_sizes.txt``. Cells are
counted without the buffers that ABC leaves, because the scan step removes
them, and the area is the area after scan, with every flop at the size of its
scan twin. The RTL is that of run r07.

=================================  ===========  ========  ======  =====  ==========================
Unit                               Estimate     Measured  Each    Flops  Area after scan (um2)
=================================  ===========  ========  ======  =====  ==========================
tap front end, 4                   800          867       217     184    19,793
labelling PE with merge queue, 4   9,200        10,447    2,612   2,468  233,513
table controller, 4                10,000       20,717    5,179   3,652  406,935
merge unit, four engines           5,500        9,545             1,509  174,074
crossbar                           with the     2,023             8      29,718
                                   merge unit
fold control                       with the     170               32     3,282
                                   merge unit
output formatter                   1,500        899               198    18,457
register file and crossings        1,500        1,232             490    41,705
line and frame sequencer           500          921               288    25,106
top level                                       362               4      4,042
total                              29,000       47,183            8,833  956,625
=================================  ===========  ========  ======  =====  ==========================

The extra boundary costs 28 cells. The flat netlist of run r07 has 47,155
cells without ABC's buffers (50,202 with them and the nine macros) and
955,980 um2 of cells after scan, which sized the outline.

The table controllers account for most of the growth, about 10,700 cells.
The plan drew each as one read-modify-write port that the crossbar shares.
The frozen controller also runs crossbar operations down their own
three-stage pipeline behind a two-entry request queue, gathers the fold's
additions into one root in a pending write, adds whole folded records with
the carries of the sums held apart, and forwards the newest copy of a label
from the update buffer or from the pending write. Each table therefore holds
a record three times over (read capture, update buffer and pending write),
beside the addend, the crossbar stage data, two 79-bit queue entries and an
80-bit response, about 910 flops in all. With the four walks per engine
below, this pipelined table service brought the fold of 1,020 labels from
22,466 to 5,804 cycles (run r03).

The merge unit, crossbar and fold control came out at more than twice the
estimate, about 6,200 cells more. Each engine keeps four walks in flight
with their state, streams the scan reads of passes 2 and 3, and holds a
64-bit addition behind its write lane. The crossbar, which moves 64-bit
words between four engines and four tables, is 2,023 of these cells.

The PEs grew by about 1,250 cells, although the merge queue went from the
planned 16 entries down to 10, which saved about 1,000 cells (run record
"Merge queue depth"). Beside its queue of about 190 flops, each PE holds the
row-buffer read three columns ahead (73 flops), the late write-back that
lets a run adopt an upper label within eight columns (77 flops), the update
registers, and the border labels with the holding register for the border
merge. The sequencer, at nearly twice its estimate, holds the
malformed-input rules, the frame settings that it freezes and carries to the
fold, and the summary counters (short and long lines, discarded beats and a
32-bit stall count). The formatter and the register file came in under their
estimates. The top level holds the two reset synchronizers, the tie cells
and the glue between the units, which the estimate did not list.

The total is about 52% over the requirements' 31,000 cells, and the queue
depth, already at 10, cannot recover that, so the cell count stands among
the open items. The back end also adds more than the 4,000 cells estimated.
The final netlist of run r07 has 73,111 cells, among them 2,697 hold cells,
417 clock buffers, 185 antenna diodes and 8,514 tie cells. The locked
``cells`` value of the IHP level (62,000, twice the requirements' figure) is
the bound of the size check, not the planned size.

Outline
=======

The outline is a 3:2 rectangle, wider than tall, sized so that cells and
macros fill 56% of the core at the first placement:

.. code-block:: text

   A_core = (A_cells + A_macros) / 0.56
   width  = sqrt(1.5 x A_core)
   height = width / 1.5

A_macros is 8 x 784.48 x 118.78 um2 for the tables plus 685.49 x 219.77
um2 for the row buffer, 0.896 mm2. A_cells is the standard-cell area after
scan insertion. With the planned 0.75 mm2 the core is 2.94 mm2, about
2,100 x 1,400 um. A 10 um margin around the core keeps the die ratio
between 1.48 and 1.52.

The outline was fixed at the RTL freeze from the frozen RTL's synthesis (run
r07): 955,980 um2 of cells after scan and 896,094 um2 of macros give a core
of 2,234.40 x 1,481.76 um (4,655 sites by 392 rows) and a die of 2,254.56 x
1,504.44 um, 3.392 mm2, aspect 1.499. The floorplan script now takes these
sizes as given and prints beside them the size that the current netlist
would call for.

Floorplan
=========

.. code-block:: text

                          north: APB pins
   +--------------------------------------------+------------+
   | T0a  N   pins down   T0b  N   pins down    |            |
   | region pe0: PE0 and table controller 0     |  register  |
   | region pe1: PE1 and table controller 1     |  file,     |
   | T1a  FS  pins up     T1b  FS  pins up      |  merge     |
   | taps, sequencer  [row buffer N, pins down] |  unit,     |
   | T2a  N   pins down   T2b  N   pins down    |  crossbar, |
   | region pe2: PE2 and table controller 2     |  formatter |
   | region pe3: PE3 and table controller 3     |            |
   | T3a  FS  pins up     T3b  FS  pins up      |            |
   +--------------------------------------------+------------+
                south: clk, rst_n, test_mode, scan pins

   west edge: pixel pins by the taps      east edge: record pins by the slice

Row Tk holds the two table macros of PE k, ``u_word_a`` to the west and
``u_word_b`` to the east. A macro has all its signal pins on one long edge,
the south edge in orientation N. Rows T0 and T3 sit on the north and south
core edges with their pins facing inward, T1 faces up and T2 faces down. So
each channel is lined with pins on both sides. The macro rows start 40 um
from the west edge, with 30 um between the two macros of a row and a 10 um
halo around every macro.

The first full pass (run r07) showed that the channels were sized for the
first estimate. The frozen netlist is about 30% larger per PE, and PE1's
cells spread across row T1 into the middle band, where every worst setup,
hold, slew and load item of that run sat. The floorplan below is derived
from the measured areas instead. Cells are counted by unit from the frozen
netlist after scan, with each logic cell given to the units whose registers
or macro inputs it feeds:

==========================================  =========  ===========  =============
Unit                                        Cells      After scan   Expected in
                                                       (um2)        routed block
==========================================  =========  ===========  =============
PE k with merge queue and table controller  7,520 to   158,000 to   about 210,000
(each of four)                              7,840      163,000
merge engines and merge control             about      197,000      about 256,000
                                            10,200
register file, crossings, formatter         about      64,000       about 83,000
                                            3,000
taps and sequencer                          about      45,000       about 58,000
                                            1,800
==========================================  =========  ===========  =============

The expected figure applies the growth from scan netlist to routed block
seen in r07 (956,000 to 1,240,000 um2, a factor of 1.30), which counts tie
cells, hold cells, clock buffers and repair buffers.

Rows T1 and T2 close in on the row buffer. T1's back lies 10 um above the
row buffer, and T2's back 40 um below its pin edge, which leaves room for the
row buffer's pin-edge flops and the wires to the four PEs. The middle stack
(T1, row buffer, T2) is 507 um high, and the two channels share what is
left, 367 um each between the pin edges. Each channel holds two regions, one
along each of its pin edges, split at the channel's middle line. A region
runs from the west edge of the core 100 um past the east end of the macro
rows, where the table controller's crossbar port meets the merge unit.

=========  ============================  ==============  =============  ===========
Region     Holds                         Size (um)       Cells at       Routed
                                                         placement      (expected)
=========  ============================  ==============  =============  ===========
pe0, pe1   PE k and table controller k   1,739 x 181     50 to 52%      66 to 67%
pe2, pe3   PE k and table controller k   1,739 x 184     51%            66%
=========  ============================  ==============  =============  ===========

The merge unit has a region too. With every cell that feeds both the
merge unit and a PE (the crossbar logic), it is held in the east column
beside the PE regions, clear of a 150 um strip along the east edge, where
the formatter sits by the record pins and the register file with the
crossings by the APB pins. The other units stay free, and at their centre
of gravity they fill the opening between the middle band and the east
column, between the east ends of T1 and T2, where global routing still
overflows (63 in run r12). A region for the sequencer and the taps west of
the row buffer pushed the row buffer's interface logic out of the band
(PE0's read address paths at -6.0 ns at placement, run r13), and one for
the formatter, register file and crossings in the east strip made global
placement diverge (run r14).

The formatter's six record buffers make it about 4,100 cells (88,000 um2).
With them, global placement diverged at the default growth of its density
penalty and ended at the iteration limit with an overflow of 0.998 (run
r55), so the growth is limited to 3% an iteration (``-max_phi_coef 1.03``).
A region for the formatter in the east strip also converged, but it pushed
the register file's crossings west into the opening beside T1's east end,
and global routing overflowed there by 83.

The crossbar's arbiters (request selection, grants and the round-robin
pointers: the cells that feed both the merge unit and a PE) have a region
of their own inside the merge region, a box 120 um wide against the merge
region's east side at the middle band's height, sized so that the cells
with their placement padding fill 70% of it. Every engine's ready is an
OR over the four arbiters, and every arbiter reads all four engines'
requests in the same cycle, so the longest engine to arbiter to engine
loop is shortest with the arbiters at the middle band's height. Left to
the merge region, they settled in the column's south half, and engine 1's
requests ran 1.6 mm there and back within one cycle on the worst request
paths of run r38. On the merge region's west side the box drew its wires
into the band where the channels, the middle band and the east column
meet, and global routing overflowed (run r40). The request data
multiplexers stay in their table's PE region and the ready and response
ORs in the merge region.

The regions are placement regions of the database, made by the floorplan
script. Flops and clock gates carry their unit in their names. A logic cell
joins a unit when every register or macro input that it feeds belongs to
that unit, or when it feeds the merge unit and PEs, and the logic shared
otherwise stays free.
The row buffer's interface also stays free: every register that its read
data reach, or that reaches its inputs, through any logic (the read data
pass a ``mux2`` before their capture flop, because the kit has no enable
flop). The regions hold their units through global placement. The groups
are then dissolved, because the legalizer's group handling took over ten
minutes a pass, and later steps move cells only locally.

The middle band holds the taps and the sequencer next to the west pins,
with the row buffer in the middle. The row buffer's labels and the taps'
bits reach the regions through one register stage, over rows T1 and T2 or
past their west ends, and the FIFOs absorb the extra cycle of stall latency.
With the regions reaching 150 um east and a placement density of 0.80,
global routing overflowed by 296 where the middle band opens into the east
column (run r10), so the regions reach 100 um and the density is 0.70.

The opening between the rows' east end and the merge region, beside T1,
the middle band and T2, is the only free area east of the middle band, and
the nets from PE1's table pin edge to the merge unit and the crossbar cross
it. With the wire buffers that the placement stage's repair puts on those
nets it stood at 86 to 101% cell density, global routing left it at its
Metal4 capacity, and detailed routing, short of room there, took 18 nets
into the Metal4 gaps of PE1's word B macro beside it and stalled (runs r42
and r43). The power grid's stripes over the opening pass it without
via stacks (section Power grid), which frees about 20 tracks each on
Metal2 and Metal4 there (run r45). Padding the cells in the opening and a
larger Metal4 reserve in global routing both overflowed global routing
(run r44).

The floorplan check in the landing checks and the final layout check fail
when a PE's flops lie on both sides of a macro row, and print each region's
density. They leave out the row buffer's interface and the flops east of
the macro rows, where no macro row lies between two bands.

=====  ========================================================  ====
Edge   Ports                                                     Pins
=====  ========================================================  ====
west   ``s_axis_*``, next to the camera receiver                 36
east   ``m_axis_*``, next to the DMA block                       68
north  ``apb_p*``, ``apb_clk``, ``apb_rst_n``                    83
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, scan      20
=====  ========================================================  ====

The floorplan, macro and pin scripts find the macros and ports by query.

Power grid
==========

=========  ==========  =====================================================
Layer      Direction   Use
=========  ==========  =====================================================
Metal1     horizontal  rails along the standard-cell rows
Metal4     vertical    the macros' own supply pins, 11.24 um pitch on the 1P
                       and 17.68 um on the 2P macro
Metal5     horizontal  stripes over each macro, tied to its Metal4 pins
TopMetal1  vertical    stripes over the whole core, the block's supply pins
TopMetal2              none, it belongs to chip power
=========  ==========  =====================================================

A TopMetal1 stripe of either net stands every 113.4 um, so that the
stripes leave TopMetal1 over the macro rows, and their stacks Metal2 and
Metal4 in the cell rows, to the signal routes (run r61; a stripe every
37.8 um before it). The TopMetal1 stripes reach the Metal1 rails through via stacks in the cell
areas, except in the opening east of rows T1 and T2, where each stack would
close about ten Metal2 and ten Metal4 tracks that the signal routes need;
the rails there take their supply from the stacks east of the opening, up
to about 300 um away, and at the middle band's height from those west of
it too. The stripes reach the macros through the Metal5 stripes, which pass over the
macros because their obstructions stop at Metal4. The macros' VDDARRAY! pins
join VDD. With no TopMetal2 shape in the block, the kit's spacing rule for
wide TopMetal2 lines stays with the chip.

The chip feeds the block where its TopMetal2 straps cross the TopMetal1
stripes. We assume horizontal straps with one VDD and one VSS strap in every
100 um of height, which puts a feed point on every TopMetal1 stripe each 100
um. Static drop must stay within 3% of the supply on each rail, measured
from those feed points. The drop in the chip's own straps comes on top and
is the chip's share. The stripe pitch and width are set in the power-grid
script, and the figure comes from signoff ir.

sky130 reference
================

The sky130 build is the same RTL with the sky130 wrappers. Each 64-bit
table word is two sky130_sram_1kbyte_1rw1r_32x256_8 macros on port 0, and
the row buffer is one sky130_sram_2kbyte_1rw1r_32x512_8, written on port 0
and read on port 1. It is synthesized with its own constraints at 12.5 ns
(80 MHz) at ss_100C_1v60 and must pass the top-level testbench. Its figures
are estimates, because those SRAMs have typical-only models.

RTL freeze
==========

The RTL is frozen at the commit that first carries this section. Coverage
of lines and branches joined the landing checks at the freeze, together
with the bench run with its assertions on. From here on an RTL change needs
a reason from a report, a review or a failing test, and the outline above
stays as it is.
