==============================
Baikal-CCL ports and registers
==============================

Baikal-CCL receives a line-scan image as a stream of 32-bit beats and finds
the 8-connected regions of bright pixels in each frame. When a frame ends it
sends one record for each region that qualifies, followed by a frame summary,
on a 64-bit stream. Software sets the thresholds, the minimum area and the
frame length over APB, which runs on its own clock. This document gives what
can be seen at the ports and registers. How the block does it is in the block
specification.

Ports
=====

Every input is registered in the first flop it meets, except
``m_axis_tready``, and every output comes from a flop.

.. list-table::
   :header-rows: 1
   :widths: 24 5 6 9 7 49

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     -
     - south
     - Core clock, 115 MHz.
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - Core reset, active low.
   * - ``apb_clk``
     - in
     - 1
     -
     - north
     - Register clock, 50 MHz, asynchronous to ``clk``.
   * - ``apb_rst_n``
     - in
     - 1
     - async
     - north
     - Register reset, active low.
   * - ``s_axis_tdata``
     - in
     - 32
     - ``clk``
     - west
     - Byte k holds the next pixel of tap k (strip k).
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - west
     - Beat offered.
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - west
     - Last beat of a line (column 511).
   * - ``s_axis_tuser``
     - in
     - 1
     - ``clk``
     - west
     - First beat of a frame (line 0, column 0).
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - west
     - Beat accepted in a cycle where it and ``s_axis_tvalid`` are high.
   * - ``m_axis_tdata``
     - out
     - 64
     - ``clk``
     - east
     - Record beats.
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - east
     - Beat offered.
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - east
     - Second beat of every record.
   * - ``m_axis_tuser``
     - out
     - 1
     - ``clk``
     - east
     - High on both beats of a frame summary.
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - east
     - Sink ready. It reaches the output register through a few gates.
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_clk``
     - north
     - APB control.
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_clk``
     - north
     - Byte address.
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_clk``
     - north
     - Write data.
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_clk``
     - north
     - Read data, valid in the cycle where ``apb_pready`` is high.
   * - ``apb_pready``
     - out
     - 1
     - ``apb_clk``
     - north
     - Transfer complete.
   * - ``apb_pslverr``
     - out
     - 1
     - ``apb_clk``
     - north
     - Illegal access, valid with ``apb_pready``.
   * - ``test_mode``
     - in
     - 1
     -
     - south
     - 0 in function. 1 bypasses both reset synchronizers so that scan
       controls the resets from the pins.
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - 0 in function, 1 during scan shift. It also holds every clock gate
       open.
   * - ``scan_in``
     - in
     - 8
     - both
     - south
     - Scan chain inputs. Chains 0 to 6 are clocked by ``clk`` and chain 7 by
       ``apb_clk``.
   * - ``scan_out``
     - out
     - 8
     - both
     - south
     - Scan chain outputs. They carry no function and are undefined in
       function mode.

Both streams follow the AXI4-Stream rules, so a beat moves on a rising edge
of ``clk`` where ``tvalid`` and ``tready`` are both high. There is no
``tkeep``, ``tstrb`` or ``tid``.

Pixel stream
============

A line is 2,048 pixels sent as 512 beats. Beat c of a line (c = 0 to 511)
carries column c of every strip, byte k for strip k, so byte k of beat c is
pixel x = 512k + c. A pixel is foreground when its unsigned value is at least
``GROW_THRESHOLD``. It is a seed pixel when it is foreground and at least
``SEED_THRESHOLD``. A pixel below the grow threshold is background even if
it reaches the seed threshold.

``s_axis_tready`` comes from a flop and never depends on ``s_axis_tvalid`` in
the same cycle. It is low in these cases, and a beat offered meanwhile simply
waits:

* While ``rst_n`` is asserted, and after that until the core has taken its
  first configuration copy (see Resets).
* From the end of a frame, at most eight beats after the beat that ends it,
  until the last beat of its summary has been sent.
* When the input FIFO is nearly full, because a merge queue stall is holding
  the labelling or because lines arrive without a gap.

Frames and lines
----------------

The block counts beats and lines itself and uses ``s_axis_tlast`` and
``s_axis_tuser`` only as the rules below say. It is always in one of three
states.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - State
     - Entered
     - Accepted beats
   * - DISCARD
     - After a core reset and after the summary of every frame has been sent.
     - A beat without TUSER is dropped and counted as a discarded beat. A beat
       with TUSER starts a frame and is pixel (line 0, column 0), whatever
       its TLAST. With TLAST it also ends line 0 as a short line.
   * - FRAME
     - At the beat that starts the frame.
     - Pixels, by the rules below.
   * - FOLD
     - When the frame ends.
     - None. ``s_axis_tready`` stays low until the summary's last beat has
       been sent, then the state is DISCARD.

In FRAME, with the current line y and the next column c, each accepted beat
is handled as follows.

1. A beat with TUSER ends the frame early and sets ``early_end``. If c > 0,
   the rest of line y is filled with background, the line counts as a short
   line, and the frame has y + 1 lines. If c = 0, the frame has y lines. The
   TUSER beat is not consumed. It waits at the head of the FIFO and starts
   the next frame when the fold is over.
2. Any other beat is pixel (y, c). If it has TLAST and c < 511, the rest of
   the line is filled with background and the line counts as a short line.
   If c = 511 and it has no TLAST, the line is complete and counts as a long
   line. The beats after it are dropped up to and including the next beat
   with TLAST. A TUSER beat met while dropping ends the dropping and is
   handled by rule 1 with c = 0.
3. A line is complete after column 511, whether received or filled in. When
   y + 1 equals the frame's ``FRAME_LINES``, the frame ends and the state is
   FOLD.

A long line that is the last line of its frame is not counted as a long
line. The frame ends after its column 511, and the beats after it fall into
DISCARD, where they count as discarded beats of the next frame. Dropped beats
of a long line inside a frame are not counted anywhere else.

Some examples, with ``FRAME_LINES`` = 1,000 unless stated:

* The camera sends 1,024 lines and then a TUSER beat. The frame has 1,000
  lines, and the next frame's summary reports 12,288 discarded beats.
* A TUSER beat arrives as column 200 of line 37. The frame has 38 lines,
  one short line, and ``early_end`` = 1.
* A TUSER beat arrives as column 0 of line 37. The frame has 37 lines, no
  short line, and ``early_end`` = 1.
* Line 999 has no TLAST on its column 511. The frame ends normally, and
  every beat up to the next TUSER is a discarded beat of the next frame.
* A frame's second beat has TUSER. The frame has one line, which is short,
  and ``early_end`` = 1.
* ``rst_n`` is asserted at beat 200 of a line. The rest of the stream up to
  the next TUSER beat is discarded and counted for the next frame.

Throughput
----------

The block takes one beat per cycle within a line and leaves exactly one idle
cycle between the last column of a line and the first column of the next.
Lines sent back to back therefore pass at one line per 513 cycles once the
input FIFO has filled, and the first few lines at 512, and
``s_axis_tready`` falls for one cycle now and then. A camera that leaves at
least one idle cycle after each line is never held up except by merge queue
stalls and the end of a frame.

The figure ``line_cycles`` is the mean number of ``clk`` cycles from one
line's first accepted beat to the next line's first accepted beat, over every
pair of consecutive lines within a frame, with the camera offering a line
every 640 cycles. Its bound is 640. The workload run of the testbench prints
it as ``FIGURE line_cycles N``.

After a frame's last line, the camera should leave the end-of-frame time
given in the block specification (section End of frame) before the next
TUSER beat, or that beat waits. No beat is lost in either case.

Frame settings
--------------

Each frame is processed with one set of settings, the values of
``GROW_THRESHOLD``, ``SEED_THRESHOLD``, ``MIN_AREA`` and ``FRAME_LINES`` in
the core's configuration copy at the moment its TUSER beat is accepted at
the port. The copy is kept for the whole frame, including its fold, so a
write never changes a frame that has started.

An earlier TUSER beat is waiting from its acceptance until the summary of
the frame ahead of it has been sent. A frame whose TUSER beat is accepted
while an earlier TUSER beat is waiting gets the same copy as the frame of
that earlier beat. A TUSER beat accepted in DISCARD has no frame ahead of
it and does not wait, even when it is the only beat of its frame.

A register write reaches the core's copy at most 0.5 us after the APB
transfer completes (see Clock crossings). So a write does not apply to a
frame whose TUSER beat was accepted before the write completed. It applies
to a frame whose TUSER beat is accepted 0.5 us or more after the write
completed, with no earlier TUSER beat waiting. In between, either outcome is
correct.

For example, a frame of one TUSER beat is accepted in DISCARD, and a write
of ``GROW_THRESHOLD`` completes 1 us later. The next TUSER beat, accepted
2 us after the first, ends the one-beat frame early and waits through its
fold. Its frame is labelled with the new threshold, because the one-beat
frame had started and its beat was not waiting.

Writes to several registers reach the core one by one, so a frame whose
TUSER beat lands inside a burst of writes can see part of the burst.
Software that changes several settings together should finish the writes
0.5 us before the frame it is meant for.

Labelling
=========

Regions
-------

In normal operation a region is a set of foreground pixels of one frame
that are connected through their eight neighbours, across the whole
2,048-pixel width. Strip borders do not split regions. A region is reported
when it holds at least one seed pixel and its area is at least the frame's
``MIN_AREA``. Every other region is dropped and only counted. The record
gives the region's area (pixel count), the sums of x and of y over its
pixels, and its bounding box. Here x is the column (0 to 2,047) and y the
line number within the frame (0 to 1,023).

The results differ from this only when a strip runs out of labels. The rules
below say exactly how labels are given out, so that a reference model can
follow them.

Labels
------

Each strip has its own labels 1 to 255 in each frame. Label 0 means
background. Labels are handed out in increasing order from 1 at the start of
every frame, and a strip's counter ``next`` holds the label it would give
next. A label can be handed back, which decrements ``next``. The counter
never exceeds 256, and at 256 no label is free. The summary reports the sum
over the four strips of ``next - 1`` at the end of the frame as labels used,
so a handed-back label is not counted.

A run is a maximal horizontal stretch of foreground pixels of one strip on
one line. It never crosses a strip border. For the run from column s to
column e, p[c] is the label that column c of the previous line ended with.
p[c] is 0 for background, for c below 0 or above 511, and on the frame's
first line.

At the first pixel s the run chooses its label:

* If any of p[s - 1], p[s], p[s + 1] is nonzero, the first nonzero one in
  that order becomes the run's label and its anchor.
* Otherwise, if a label is free, the run takes label ``next`` (a new label),
  ``next`` is incremented, and the run has no anchor yet.
* Otherwise the run has no label.

Then, for every column c from s to e where p[c] = 0 and p[c + 1] is nonzero,
in increasing c, the run meets label m = p[c + 1]:

* A run with an anchor a raises the merge (a, m) if m differs from a.
* A run with a new label N and no anchor adopts m if c - s is at most 7. Its
  label becomes m, N is handed back and m becomes the anchor.
* A run with a new label N and no anchor keeps N if c - s is 8 or more. N is
  joined to m (as by a merge) and m becomes the anchor.
* A run without a label adopts m at any column. Its label becomes m and m
  becomes the anchor. Nothing is handed back.

At its last pixel, the run's pixels s to e are added to its label's record:
area, sums, box and seed. A run that never had a label is lost. Its pixels
count nowhere, and the summary's unlabeled runs counter is incremented.

Each column of the run ends with the run's final label, which the next line
sees as p, with one exception. A run that started without a label and
adopted m at column c keeps label 0 in columns s to c - 8, because those
have already been written when it finds m. The next line sees background
there.

A merge (a, m) joins the regions of the two labels, and so does a kept new
label. At the end of the frame each joined group of labels is one region.

Strip borders
-------------

After every line, each of the three borders between strip k and strip k + 1
joins the two sides when a foreground pixel of one side touches one of the
other. With Lc and Lp the labels that column 511 of strip k ended with on
this line and the previous line, and Rc and Rp those of column 0 of strip
k + 1, the border joins (Lc, or Lp if Lc is 0) with (Rc, or Rp if Rc is 0)
when Lc and Rc, or Lc and Rp, or Lp and Rc are both nonzero. On a frame's
first line Lp and Rp are 0.

Label exhaustion
----------------

A strip that has used all 255 labels still labels every run that touches a
labelled run on the line above. Only a run that starts without a labelled
upper neighbour and finds none along its length is lost. What a lost run
does to the results:

* Its pixels are missing from every record. A region can be reported with
  a smaller area, smaller sums and a smaller box, or be dropped because it
  falls below ``MIN_AREA`` or loses its only seed pixels.
* The next line sees background where the lost run was. Runs below it are
  lost too unless they meet a labelled run, and a region joined only through
  lost pixels can be reported as two or more regions.
* A region made only of lost runs is neither reported nor dropped.
* The summary counts each lost run once in unlabeled runs, which saturates
  at 65,535.

For example, noise has used all labels of strip 1, and a large region
labelled 12 grows two columns to the left on every line. Each new line's run
starts two columns left of label 12's run on the line above, so its first
pixel has no labelled neighbour and no label is free. One column later it
meets label 12 and adopts it with all its pixels, and nothing is lost.

Output records
==============

Records leave on ``m_axis`` only while a frame is being folded. Each record
is two beats, with ``m_axis_tlast`` on the second. A frame gives its region
records and then exactly one summary record, with ``m_axis_tuser`` high on
both of its beats. An empty frame gives the summary alone. Frames never
interleave.

``m_axis_tvalid`` and ``m_axis_tdata`` come from flops. Once
``m_axis_tvalid`` is high it stays high with the data unchanged until the
beat is taken, and each beat is sent exactly once, however
``m_axis_tready`` toggles. The block can leave idle cycles between the two
beats of a record and between records.

Within a frame the region records come in a free order, and the summary is
last. The testbench compares a frame's region records as a multiset.

Region record
-------------

``m_axis_tuser`` is 0 on both beats.

======  =======  ========  ==============================================
Beat    Bits     Field     Value
======  =======  ========  ==============================================
0       21:0     area      pixel count, 1 to 2,097,152
0       32:22    xmin      smallest x
0       43:33    xmax      largest x
0       53:44    ymin      smallest y
0       63:54    ymax      largest y
1       30:0     sumx      sum of x over the region's pixels
1       60:31    sumy      sum of y over the region's pixels
1       61       seed      1 (only regions with a seed pixel are sent)
1       63:62              0
======  =======  ========  ==============================================

For example, the region of three lines in strip 0 worked through in the
block specification (section Labelling) has area 20, x from 1 to 11, y from
0 to 2, sum of x 115 and sum of y 25. It is sent as
``0080001600400014`` then ``2000000c80000073`` (hexadecimal, beat 0 first).

Frame summary
-------------

``m_axis_tuser`` is 1 on both beats.

======  =======  ================  =========================================
Beat    Bits     Field             Value
======  =======  ================  =========================================
0       15:0     frame number      frames since core reset, the first is 0,
                                   wraps at 65,536
0       26:16    lines             lines the frame had, 1 to 1,024
0       37:27    regions reported  records sent for the frame
0       48:38    regions dropped   regions without a seed pixel or below
                                   ``MIN_AREA``
0       59:49    labels used       sum over strips of ``next - 1``, up to
                                   1,020
0       60       early_end         frame ended by an early TUSER
0       63:61                      0
1       15:0     unlabeled runs    lost runs, saturating at 65,535
1       26:16    short lines       lines ended early by TLAST or TUSER
1       37:27    long lines        lines without TLAST on column 511
1       53:38    discarded beats   beats dropped in DISCARD before this
                                   frame, saturating at 65,535
1       63:54                      0
======  =======  ================  =========================================

Regions reported plus regions dropped is the number of regions that hold at
least one labelled pixel.

Registers
=========

The registers are 32 bits wide at word addresses on ``apb_clk``. Every
transfer has one wait state. ``apb_pready`` comes from a flop and is high in
the second cycle of the access phase, so a transfer takes three cycles of
``apb_clk``. A write takes effect at the end of its transfer.

======  ==================  ======  ===========  ================================================
Addr    Name                Access  Reset        Fields
======  ==================  ======  ===========  ================================================
0x000   ID                  RO      0x0CC10001   block identifier
0x004   GROW_THRESHOLD      RW      0x80         [7:0] grow threshold
0x008   SEED_THRESHOLD      RW      0xC0         [7:0] seed threshold
0x00C   MIN_AREA            RW      1            [21:0] smallest reported area
0x010   FRAME_LINES         RW      1024         [10:0] lines per frame, 1 to 1,024
0x020   STATUS              RO      0            [0] cfg_valid, set once the core has taken a
                                                 configuration copy since its reset. [1] set while
                                                 the core is in state FOLD (see Frames and lines)
0x024   FRAME_COUNT         RO      0            [15:0] frames completed since core reset
0x028   LAST_REGIONS        RO      0            [10:0] regions reported and [26:16] labels used,
                                                 last frame
0x02C   LAST_ERRORS         RO      0            [10:0] short lines and [26:16] long lines, last
                                                 frame
0x030   QUEUE_HIGH_WATER    RO      0            [5:0] PE0, [13:8] PE1, [21:16] PE2, [29:24] PE3,
                                                 highest merge queue fill since core reset, at
                                                 most 14
0x034   STALL_CYCLES        RO      0            [31:0] ``clk`` cycles with the labelling stalled
                                                 since core reset, saturating. A cycle counts
                                                 when a merge queue held more than 10 merges in
                                                 the cycle before (see A full merge queue)
======  ==================  ======  ===========  ================================================

Unused bits read 0 and writes to them are ignored. A read of a RW register
returns the value held on the APB side, which can be newer than the core's
copy. ``FRAME_COUNT``, ``LAST_REGIONS`` and ``LAST_ERRORS`` change when a
frame's summary has been sent. ``MIN_AREA`` = 0 is legal and acts like 1.

An access gets ``apb_pslverr`` = 1, changes nothing and returns
``apb_prdata`` = 0 in these cases:

* ``apb_paddr[1:0]`` is not 0.
* The address is not in the map, which includes 0x014 to 0x01C and
  everything from 0x038 up.
* A write to a RO register.
* A write to ``FRAME_LINES`` whose bits [10:0] are 0 or above 1,024. Bits
  [31:11] are ignored, so 0x801 writes 1 and 0x800 is refused.

Clock crossings
===============

Two buses cross between the clocks, the configuration (the four RW
registers) into the core and the status (the RO fields at 0x020 to 0x034)
out of it. Each is copied continuously by a request and acknowledge
handshake. A copy is always one coherent snapshot of the sender's values,
never a mix of two. A completed write reaches the core's copy within 0.5 us
(see Frame settings for the frame that uses it). A read of a status register
returns the core's value of at most 0.5 us before its setup phase. At other
clock rates the bounds grow by the larger of the ratios of each clock's
period to 8.695 ns and 20 ns. Two registers read in
two transfers can come from different copies, for instance ``FRAME_COUNT``
before a frame end and ``LAST_REGIONS`` after it. Software that needs them to
match reads ``FRAME_COUNT`` before and after.

Resets
======

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk``
domain. Each is asserted asynchronously and released through a two-flop
synchronizer of its own domain, which ``test_mode`` bypasses. Each must be
asserted for at least 100 ns with both clocks running. Longer resets,
overlapping resets and either order of release are allowed. The block
specification (section Resets) gives the reasons for the length.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low while the core is in reset,
and ``apb_pready`` is low while the register file is.

.. list-table::
   :header-rows: 1
   :widths: 14 38 48

   * - Reset
     - While asserted
     - After release
   * - ``rst_n`` alone
     - Every ``clk`` flop is cleared. The frame in progress and its fold are
       lost, with no summary. A record cut after its first beat is never
       completed. APB transfers go on, and the status registers keep the
       last copy.
     - State DISCARD, frame number 0, all core counters 0. Table contents
       from before the reset are never used. ``s_axis_tready`` stays low
       until the core has taken a configuration copy, which carries the APB
       registers' current values. This takes at most 0.2 us after the
       later of the releases of ``rst_n`` and ``apb_rst_n``. The status
       registers show the reset values (``STATUS.cfg_valid`` possibly
       already 1) once the next status copy arrives.
   * - ``apb_rst_n`` alone
     - The register file holds ``apb_pready`` low, so a transfer waits. The
       core goes on with its configuration copy, and a frame in progress
       keeps its settings.
     - The RW registers read their reset values. The status registers
       (0x020 to 0x034) read 0 until the first status copy arrives, then the
       core's values. For the
       core, the reset acts as a write of the four reset values completed at
       the release (see Frame settings).
   * - both
     - Both of the above.
     - All registers at their reset values. The core's first configuration
       copy, and so ``s_axis_tready``, waits for the register file to leave
       reset, and it carries the reset values.

An access in the first cycle after a reset ends gets these outcomes:

* A beat offered on ``s_axis`` waits for the first configuration copy. It
  is then dropped as a discarded beat unless it has TUSER.
* An APB transfer whose setup phase falls in one of the first three
  ``apb_clk`` cycles after ``apb_rst_n`` rises completes normally, with up
  to two extra wait states.
* An APB transfer right after ``rst_n`` rises completes normally. The status
  registers can still show values from before the core reset.
* ``m_axis`` stays idle until a frame completes.

A reset of one domain, asserted in any cycle of a crossing handshake, never
hands the other domain a word loaded while that reset is asserted. The other
domain keeps its copy, or completes a copy under way with the complete word
held before the reset. Its next copy is the complete word after the release
(the registers' reset values, or the core's cleared status).

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Two merges on one root
     - A link is a conditional write that succeeds only while its target is
       still a root. Of two links under or into the same root, the later
       finds the target changed and starts again from it. Both joins
       happen, the order is free and the results are the same.
   * - A run update and a merge on one record
     - Both take effect. Updates never write the parent field and merges
       write nothing else. The update is never delayed by the merge.
   * - Two run updates on one label in flight
     - The later one adds to the earlier one's result. No pixel is lost.
   * - Fold adds into one root
     - Every record is added exactly once. Sums, minimum, maximum and seed
       do not depend on the order, which is free.
   * - A border merge and a strip merge for one queue in one cycle
     - Both are queued, in a free order.
   * - A merge whose labels already share a root
     - No change.
   * - A full merge queue
     - A strip's queue holds the merges raised in the strip and the merge of
       its right border. When it holds more than 10 merges, counting a
       border merge that waits to be queued, the labelling of all four
       strips stalls from the next cycle until no queue holds more than 10.
       A strip whose queue is empty when a line starts can therefore raise
       10 merges in that line, its border merge included, without a stall.
       Merges still in the PE when the stall begins are queued, so the fill
       reaches at most 14. ``s_axis_tready`` falls once the input FIFO is
       full, and nothing is lost. ``STALL_CYCLES`` counts the stalled
       cycles.
   * - A configuration write during a frame
     - No effect on that frame (see Frame settings).
   * - Back-pressure during the fold
     - Records wait and nothing is lost. ``s_axis_tready`` stays
       low until the summary's last beat has been sent, so a stalled sink
       lengthens the gap the camera sees.
   * - Label exhaustion
     - See Label exhaustion.
   * - Short line, long line, beats between frames
     - See Frames and lines.
   * - TUSER inside a frame
     - Early end of the frame (see Frames and lines, rule 1).
   * - Order of records
     - Within a frame the region records come in a free order, and the
       summary is last. Frames come in stream order.
   * - A core reset during the fold
     - The fold stops, no summary is sent for that frame, and a record can
       be cut after its first beat.
