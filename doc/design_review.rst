==========================
Baikal-CCL design review
==========================

Before design work started, the plan was reviewed by readers who had no part
in it and got only the requirements and the plan. They worked concrete cases
through it step by step, recomputed its budgets and reported only faults
they could show with a failing case (O for ordinary operation, L for limits,
errors and mode changes, B for budgets). A second round of cases against the
revised plan followed (S1 to S6). The specification carries every fix below.

Bench runs named in the last column are runs of the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - O1
     - A one-pixel scratch descending to the left starts every run left of
       its upper neighbour, so each line takes a new label. The strip runs
       out of labels and the scratch is split.
     - serious
     - Labels reach the row buffer eight columns late. A new-label run that
       meets an upper label within that window adopts it and returns its
       own label.
     - scratches, with labels used checked
   * - O2
     - Nothing cleared the previous row at a frame start. Line 0 of a frame
       took a label of the previous frame and added into its folded record.
     - serious
     - On a frame's first line the previous row and the held border labels
       read as background.
     - frame_cut
   * - O3
     - A last frame shorter than 1,024 lines was never folded, and
       back-to-back frames were folded late with the next frame's settings.
     - serious
     - ``FRAME_LINES`` register, taken at the frame's first beat. The
       settings travel with their frame.
     - frame_cut
   * - O4
     - A merge link holding the table port from its read to its write
       delayed a run update to seven cycles after the run's last pixel.
     - serious
     - The link refuses only other crossbar requests. Run updates keep their
       slots, since they never write the parent bytes.
     - five-cycle assertion in the table controller, comb
   * - O5
     - Reading two columns ahead gave up-right one cycle late, and the 9-bit
       read address wrapped at column 509, joining regions at opposite ends
       of a strip.
     - minor
     - Read three columns ahead. Up-left at column 0 and up-right at column
       511 read as background.
     - boundary
   * - O6
     - With no line blanking, a border merge and a strip merge reached one
       queue in the same cycle.
     - minor
     - One-entry holding register for the border merge.
     - boundary
   * - L1
     - With ``m_axis_tready`` registered at its pin, a beat was sent twice
       when ready rose after a long stall, or dropped when it fell.
     - serious
     - Output register slice, with ready on its load enable and pop only.
     - random, with random and long back-pressure checked beat by beat
   * - L2
     - Settings written during frame N reached beats of frame N + 1 already
       in the FIFO, or frame N was folded with the minimum area of N + 1.
     - serious
     - Thresholds are loaded with the frame's first beat, and the minimum
       area travels with the frame to its fold. The settings stay frozen
       while a frame's first beat waits for the fold ahead of it.
     - frame_cut, with writes mid-frame and at frame starts, and one_beat
   * - L3
     - A bare toggle crossing gave a result that depended on the parity of
       writes when one domain was reset alone. A held bus with asynchronous
       reset could be captured half old and half default.
     - serious
     - Four-phase request and acknowledge, started again by the receiver
       after its reset. Held buses load their defaults synchronously. Each
       reset lasts at least 100 ns.
     - resets
   * - L4
     - The fold could start while the last line's border merge waited for
       its records or an engine was still linking, so a region came out in
       two parts or a folded record was corrupted.
     - serious
     - The fold starts only when the last border merges are queued, every
       queue is empty and every engine is idle.
     - boundary, with a region joined only on the frame's last line
   * - L5
     - A short line left the previous line's labels in the row buffer
       beyond its end, and a stale label sent a find into folded fields or
       into a loop.
     - serious
     - The sequencer counts beats and lines, fills short lines with
       background, drops extra beats, ends a frame at ``FRAME_LINES`` or an
       early TUSER, and counts each event.
     - malformed, with the summary counts checked
   * - B1
     - With one merge in flight per engine, 17 merges needed 136 to 170
       cycles against 123 free in the blanking, so lines took more than 640
       cycles.
     - serious
     - Up to four merges in flight per engine, so the ports set the rate at
       about four port cycles per merge. Merges also use free cycles during
       the line, and the queue depth is held to 30 or less.
     - workload and comb, printing ``line_cycles`` and queue high-water
       marks
   * - B2
     - With the read data captured at the pin edge, one update every two
       cycles only fits with the write at n + 3, a one-pixel lookahead and a
       short path from PE to macro. Otherwise updates land six cycles late.
     - serious
     - Read, capture, add and write schedule with a floating write slot and
       forwarding. Run end known one pixel ahead. Each PE placed beside its
       macros.
     - runs, with the five-cycle assertion, and the placed timing of the
       update path
   * - B3
     - The plan called the 0.85 ns address figure a setup. It is the hold,
       and about 1,170 address, data and mask pins need hold fixing.
     - serious
     - Figures corrected. Early clock branch for the macros and delay cells
       at the pin edge, with 2,000 cells budgeted.
     - first routed run (r07): 2,697 hold cells, over the budget, because
       the tree balanced the macros to the registers instead of clocking
       them early; hold misses of up to -0.226 ns at fast remain on scan
       data pins in PE1 and are listed open
   * - B4
     - The outline was sized for 29,000 cells. 31,000 cells at 56% need
       about 2.94 mm2, and the reset and scan enable trees add about 2,000
       buffers.
     - serious
     - The outline is sized from the first synthesis count, with tree
       buffers and hold cells in the estimate.
     - first synthesis and placement run record
   * - B5
     - One region over all strips puts 3,800 or more serial accesses on one
       table at the fold, beyond a budget of 4,096 cycles.
     - minor
     - Finds overlap, each engine gathers the adds bound for one root, and
       the budget is 6,144 cycles, with the measured figure in the
       specification.
     - whole, printing the end-of-frame cycles (3,644 for one region of
       1,020 labels), records, printing them for frames of up to 1,020
       records (3,750 at most), and four_roots in the fold budget test
       (3,539 for four regions rooted in one table, 7,365 before the
       gather).
   * - B6
     - A 3% drop measured from the TopMetal2 feed points leaves nothing for
       the chip's own straps.
     - minor
     - None. The requirements give 3% to the block, and the chip's straps
       come out of the chip's share. The specification states the assumed
       strap pitch and the feed points.
     - signoff ir, with those feed points as sources
   * - B7
     - The plan named fast_1p32V_m40C for the SRAMs, whose fast models exist
       only at fast_1p32V_m55C.
     - minor
     - The pairing of the -55 C SRAM view with the -40 C cell view is named,
       and figures from it are marked.
     - port note
   * - S1
     - In the first fold pass an engine's path-halving write, delayed by
       arbitration, re-points a label that another engine has just
       flattened. The second pass adds that record into a label that is no
       longer a root, and the region is reported without it.
     - serious
     - No path halving in the first pass. Each label's own find writes its
       parent once, with the root it found.
     - whole and random. The rule removes the write, so no timing case is
       left to hit.
   * - S2
     - After a core reset alone, ``s_axis_tready`` rose before the
       configuration copy arrived. A waiting TUSER beat was taken and the
       whole frame was labelled with reset values.
     - serious
     - ``s_axis_tready`` stays low after a core reset until the first
       configuration copy has arrived.
     - resets, with a camera waiting at the core reset
   * - S3
     - With no gap between lines, a run ending at column 511 and a
       one-pixel run at column 0 end in consecutive cycles, and the update
       port can no longer meet the five-cycle bound.
     - serious
     - At least one idle PE cycle between column 511 and column 0 of the
       next line.
     - runs, with back-to-back lines and the five-cycle assertion
   * - S4
     - With a strip's labels used up, a run that would meet a labelled
       region one column later was left unlabeled, and every line below
       lost that part of the region.
     - serious
     - A run without a label adopts the first upper label it meets, at any
       column, with all its pixels.
     - exhaustion
   * - S5
     - Beats between frames without TUSER could either start a frame or be
       dropped, and a last line without TLAST could swallow the next
       frame's TUSER. RTL, model and software could count frames
       differently.
     - serious
     - After a reset and after each frame, beats are discarded and counted
       until a TUSER beat. TUSER always ends dropping and starts line 0,
       column 0.
     - malformed
   * - S6
     - The fold kept the root's ymin. A region that starts in strip 1 and
       later reaches strip 0 has its root in strip 0 and was reported with
       the later ymin.
     - serious
     - The fold writes the smaller ymin into the root.
     - boundary and random

Floorplan at the RTL freeze
===========================

The first full pass (run r07) showed that the channels were sized for the
first estimate, and the floorplan was derived again from the measured areas
(the specification, section Floorplan). Before its first full run the new
floorplan was reviewed in the same way, by a reader who had not written it,
against the measured areas, the data flow and a trial placement and global
route of it (run r10). Every fix below is in the floorplan and clock scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - The crossbar's wires to the four regions meet beside the east ends of
       T1 and T2 (x 1,500 to 1,800 um, y 499 to 1,011 um). The merge unit
       does not stay in the east column: at placement 28,900 um2 of its
       cells sit in the middle band east of the row buffer, while the east
       column south of the band is 3.6% full. Global routing overflowed
       there by 296, 200 of it on Metal5.
     - high
     - The merge unit gets a region of its own in the east column beside
       the PE regions, clear of a 150 um strip along the east edge for the
       formatter and the register file. The PE regions reach 100 um into
       the column instead of 150, and placement runs at a density of 0.70.
     - run r11, global route overflow
   * - F2
     - At placement with balanced clocks the worst input slack of each
       table macro is between -0.05 and +0.45 ns. With the planned 1.0 ns
       advance it falls to -1.05 ns (PE1 word A, ``A_WEN``), and 207 macro
       inputs fail. Every macro input is a four-way port multiplexer, and
       the two words of a row put their control pins 825 um apart.
     - high
     - The advance is 0.7 ns at slow. It covers the address pins' hold and
       most of the data pins', and delay cells at the pins take the rest.
       The port multiplexer is not moved, because the regions already keep
       it along its row.
     - run r11, macro clock report after the tree and after routing, and
       setup at every macro pin in sign-off
   * - F3
     - The row buffer's read-capture flops sit behind a ``mux2`` (the kit
       has no enable flop), so a rule that looks only at a flop's own nets
       missed them and put them in the PE regions, up to 795 um from the
       pins. ``B_DOUT[8]`` to ``[15]`` then load 70 to 100 fF against the
       limit of 64 fF, and the 2P read keeps only 0.24 ns.
     - medium
     - The row buffer's interface is found through any logic, from its
       outputs to the first registers and from its inputs back to the last,
       and those registers and cells stay out of the regions.
     - run r11, electrical and setup in sign-off
   * - F4
     - With the merge unit spilling into the middle band, local density
       outside the regions passes 70% at placement: 93.5% in the strip
       under the row buffer and 73.3% in the band east of it.
     - medium
     - The merge region of F1 takes the spill out of the band.
     - run r11, the region densities that the final layout check prints
   * - F5
     - The groups are dissolved after global placement, so cells drift out
       of their regions in later legalization (489 members after
       placement, most within a few microns). Four ``rb_wr_data`` flops
       behind repair buffers and three queue flops in the east column
       failed the band check after placement.
     - medium
     - The band check skips the row buffer's interface registers (found as
       in F3) and flops east of the macro rows, where no macro row lies
       between two bands. The groups stay dissolved, because the
       legalizer's group handling took over ten minutes a pass.
     - the final layout check on run r11

Crossbar region
===============

Run r38's failing setup paths were classified by where their cells lie
(``flow/ccl/floorplan.tcl``, section Crossbar region, gives the figures).
The change that followed gives the crossbar's arbiters a placement region
of their own in the middle of the east column. Before its first placement
it was reviewed by a reader who had not written it, against the measured
areas, the RTL of the crossbar, the merge engines and the table
controllers, the paths of r38 and a trial global placement of the first
form of the change (wirelength-driven, not a run of record). The findings
and what was done:

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - X1
     - The ownership rule was checked against the worst request paths: on
       engine 1's ``write_label[9]`` to its ``write_data[48]`` (-1.072 ns)
       and in the arbiters of tables 0 and 1, every arbiter cell falls to
       the crossbar (292 cells: 8 pointer flops, 19 next-state cells, 265
       cells that feed the merge unit and one or more PEs). The engines'
       request outputs and each table's ready are flops, so no engine or
       table logic is pulled in.
     - none
     - No change needed.
     - floorplan log of run r40
   * - X2
     - The ready ORs and the response ORs feed only engine flops and the
       request data multiplexers only their table's queue, so they stay in
       the merge and PE regions; the 64-bit data never passes the box. The
       first comment said the box held the multiplexers.
     - low
     - Comment corrected.
     - reading of the script
   * - X3
     - The worst path and its class are not touched: 171 of the 816
       failing endpoints start at table 1's response tag register
       ``xb_rsp_payload[79]``, and none of their cells is the crossbar's.
       At best the change helps the request side.
     - high
     - Expected so and recorded with the run; the response side stays an
       item of its own.
     - run r40, worst paths
   * - X4
     - The first form, a band across the merge region 19 um tall sized by
       a growth factor, reached 91% in the trial global placement
       (GPL-0302, target density raised to 0.91), since the placer counts
       each cell with its padding and pin allowance, 1.6 times the cells'
       area; above 100% global placement stops (run r17).
     - high
     - The box is sized from 1.6 times the cells' area at the placement
       density; the growth factor is dropped, because the groups are
       dissolved after global placement anyway.
     - floorplan and global placement logs of run r40
   * - X5
     - The box overlaps the merge region, whose cells are placed into it
       too: in the trial 208 merge cells (3,315 um2) lay inside the band,
       108% of its area before legalization.
     - medium
     - Kept: a merge region of several boxes would need the region check
       to read every box. The legalized positions of the crossbar cells
       are read after placement.
     - run r40
   * - X6
     - Across the full 345 um width each arbiter spread out (table 0's
       cells from x 1,751 to 2,090 um), up to 650 um further from the
       table queue, table ready and engine request flops on the west side
       of the column.
     - medium
     - A compact box 120 um wide at the middle band's height. On the merge
       region's west side, as proposed, global routing overflowed by 74
       where the channels, the middle band and the east column meet (run
       r40a); on its east side it routed with no overflow (run r40b).
     - run r40
   * - X7
     - Centring is right: with the engines at y 1,314, 1,000, 425 and
       198 um in the trial, the longest engine to arbiter to engine loop is
       2,048 um for an arbiter at y 290, 1,528 at y 550 and 1,118 at the
       band's middle, y 755. The first comment misplaced the arbiters of
       r38 (tables 0 and 1 lay at y 510 to 600, not beside their tables).
     - none
     - Comment corrected from the r38 positions.
     - reading of the script
   * - X8
     - Paths that were local in the south half get longer: engine 3 to
       table 3's arbiter to table 3's queue from about 530 to 1,500 um,
       table 3's ready to engine 3 from about 300 to 1,365 um (estimates
       from the trial's positions). The worst case per table does not
       change, since the farthest engine sets it.
     - medium
     - Judged at the global route stage against a control at the same
       thread count.
     - run r40
   * - X9
     - The region check now expects six regions, and the plan's
       Floorplan section describes five.
     - low
     - The check is seen to fail on a database with five regions; the
       plan follows if the change is kept.
     - run r40
   * - X10
     - Alternatives: hold each table's response registers at the east end
       of their PE region (in the trial they lay at x 1,048 to 1,222 um,
       530 to 700 um west of the merge region); drawing the engines to the
       middle is not possible, since the merge region is at 77.6% in
       global placement.
     - medium
     - The response registers are the next candidate for the response
       class.
     - open
   * - X11
     - The new area loop repeated the owner lookup of the group loop.
     - low
     - One procedure gives the owner of an instance for both.
     - reading of the script
