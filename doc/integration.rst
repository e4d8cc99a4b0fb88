=============================
Baikal-CCL integration notes
=============================

Baikal-CCL is a flat hard block for IHP SG13G2. It takes a line-scan image
on a 32-bit AXI4-Stream at the west edge, sends one two-beat record per
region on a 64-bit AXI4-Stream at the east edge, and is set up over APB at
the north edge. Inside it holds nine SRAM macros and about 47,000 cells
after synthesis (55,615 with the current RTL), on an outline of 2,254.56 x 1,504.44 um, and it routes on
Metal1 to TopMetal1 only. TopMetal2 above the block is left to the chip's
power straps.

What the block does at its ports and registers is in Baikal-CCL ports and
registers. These notes give what the chip needs to place, power, clock,
reset and test it. The views and figures are those of run r38, the
sign-off of the current RTL after the ECO stage (run r23's routed database
with the repair of the ECO stage of commit a8bc90c), unless a figure names another run. That run is not signed off,
and the misses are listed at the end. Release 1.0 was made from the same
RTL by another run, r34, whose figures differ where section Release 1.0
says.

Views
=====

``make views`` writes the hand-off views into ``build/ccl/views/`` from the
final database that ``make signoff`` leaves (``build/ccl/final.odb``).

=========  ========================================================  ==========================================
View       Content                                                   Corners and modes
=========  ========================================================  ==========================================
GDS        the streamed layout, standard cells and SRAM layouts      
           included
LEF        abstract at the outline's size, every signal pin on its
           edge and layer, the TopMetal1 supply stripes as pins,
           obstructions on Metal1 to TopMetal1, nothing on
           TopMetal2
Liberty    timing model of the ports                                 slow_1p08V_125C, typ_1p20V_25C and
                                                                     fast_1p32V_m40C, modes func and shift
netlist    Verilog of the final layout, with and without supply
           pins and fill
SPEF       parasitics from the flow's extraction                     slow, typical and fast
SDC        the constraints as the final database reads them          func and shift
=========  ========================================================  ==========================================

The SRAMs have no fast view at -40 C, so every fast-corner figure pairs the
SRAMs' fast_1p32V_m55C view with the cells' fast_1p32V_m40C view.

Outline and pins
================

The die is 2,254.56 x 1,504.44 um (3.392 mm2, aspect 1.499), with its origin
at the lower left corner. The core sits 10.08 um in from the west and east
edges and 11.34 um from the south and north edges. Every signal pin lies on
the die edge. Pins on the west and east edges are 0.72 x 0.20 um on Metal3,
and pins on the north and south edges are 0.20 x 0.72 um on Metal2.

=====  ========================================================  ====  ======  ======================================
Edge   Ports                                                     Pins  Layer   Pin centres (um)
=====  ========================================================  ====  ======  ======================================
west   ``s_axis_*``, next to the camera receiver                 36    Metal3  y from 729.96 to 774.06
east   ``m_axis_*``, next to the DMA block                       68    Metal3  y from 709.80 to 794.22
north  ``apb_p*``, ``apb_clk``, ``apb_rst_n``                    83    Metal2  x from 1,669.44 to 2,233.92
south  ``clk``, ``rst_n``, ``test_mode``, ``scan_en``,           20    Metal2  x from 1,669.44 to 1,696.80
       ``scan_in[7:0]``, ``scan_out[7:0]``
=====  ========================================================  ====  ======  ======================================

The positions are those of the frozen floorplan, which runs r07, r31, r32
and r38 kept. The
floorplan script allows the west and east pins between y = 583.72 and
922.32 um, beside the middle band, and the north and south pins between
x = 1,668.96 and 2,244.48 um, above and below the east column. The LEF gives
every pin's exact place.

Power
=====

The block has two supply pins, ``VDD`` and ``VSS``, and draws both from
vertical TopMetal1 stripes that run the full height of the die. There is no
ring.

=========================  ================================================
Stripe                     Value
=========================  ================================================
layer and direction        TopMetal1, vertical
width                      5.0 um
pitch, each net            226.8 um
VDD stripe centres         x = 143.48 + 226.8 k um (k = 0 to 9)
VSS stripe centres         x = 30.08 + 226.8 k um (k = 0 to 9)
=========================  ================================================

Short pieces of the macro grid take feed points too: ``VDD`` at x = 17.42 um
(the west end of the macro rows) and at x = 851.90 um, ``VSS`` at
x = 847.34 um (between the west and east macros of each row).

The chip feeds the block where its TopMetal2 straps cross the stripes. The
block assumes horizontal straps, one ``VDD`` and one ``VSS`` strap in every
100 um of height, with centres at the following places (die coordinates):

* ``VDD`` at y = 36.34 + 100 k um, for k = 0 to 14,
* ``VSS`` at y = 86.34 + 100 k um, for k = 0 to 14.

Each strap feeds every stripe of its net that it crosses, which gives 160
feed points on ``VDD`` and 157 on ``VSS``. ``make power-sources`` writes
them into ``signoff/ccl_power.toml`` from the power grid, and the strap
pitch and offsets stand at the head of ``flow/power_sources.tcl``. A chip
with other straps needs the feed points written again and the drop read
again.

The straps over the block must keep the kit's rule TM2.bR: two TopMetal2
lines that run side by side for more than 50 um must be at least 5 um
apart where one of them is wider than 5 um. The straps above cross the
whole block, so the rule always applies between a ``VDD`` strap and the
``VSS`` strap next to it, whose centres are 50 um apart. Two straps of equal
width can therefore be at most 45 um wide. The block itself has no shape on
TopMetal2 or TopVia2 (run r38, checked in the database and in the GDS).

Static IR drop
--------------

The requirements allow a static drop of 3% per rail. Sign-off measures the
block's own drop from the feed points above, with ideal supplies there, so
the drop in the chip's grid down to the feed points adds to it.

=====  ==================  ========
Rail   Drop (run r38)      Limit
=====  ==================  ========
VDD    0.105% (1.26 mV)    3%
VSS    0.148% (1.77 mV)    3%
=====  ==================  ========

The drop was read at the typical corner with the power of the bench's
workload run, 35.3 mW in all (sign-off of r38's final database; the same
as on r31's and r32's). Those layouts had a stripe of either net every
37.8 um. The present grid, with a stripe every
113.4 um, has no sign-off figure yet: OpenROAD's own analysis at
placement (``analyze_power_grid -source_type STRAPS``, slow corner,
activity 0.2 at the inputs; an estimate) reads 0.39% on ``VDD`` and 0.54% on
``VSS``, against 0.13% on both for the former grid on the same placement
(run r61). If the chip holds each rail within 3%
from its bumps to the cells, its own grid may use up to 2.85% down to the
feed points.

Clocks
======

=============  ====================  ==================  =================================
Clock          func                  shift               Insertion at slow, typ, fast (ns)
=============  ====================  ==================  =================================
``clk``        8.695 ns (115 MHz)    40 ns (25 MHz)      3.17, 2.05, 1.40
``apb_clk``    20 ns (50 MHz)        40 ns (25 MHz)      1.12, 0.70, 0.46
=============  ====================  ==================  =================================

The two clocks are asynchronous, in both modes, and the chip need not keep
any phase between them. The block crosses only a configuration bus, a
status bus and the two resets between them, each through its own
synchronizers. Uncertainty is 0.26 ns for setup and 0.05 ns for hold, with
5% OCV derate on cells and nets. The insertion figures are the mean clock
arrival at the port registers as sign-off reads it in run r38 (r32 gave
the same within 3 ps). On
``apb_clk`` the port registers lie within 0.22 ns of that mean at slow (the
project's clock-skew script). On ``clk`` they do not yet: the register of
``s_axis_tready`` is clocked 0.57 ns after the mean at slow in sign-off
(0.66 ns in the project's script, 0.43 ns at fast), against 0.3 ns allowed
(an open item). The tree
inside keeps the kit's fanout limit of 8.

Port budgets
------------

The budgets are the external delays that the block's constraints allow
outside, counted from the mean clock arrival at the block's port registers,
so the chip must balance its clock at ``clk`` and ``apb_clk`` to the block's
insertion above.

.. list-table::
   :header-rows: 1
   :widths: 46 14 10 15 15

   * - Ports
     - Clock
     - Edge
     - func
     - shift
   * - ``s_axis_*``
     - ``clk``
     - west
     - 3.9 ns
     - 10 ns
   * - ``m_axis_*``
     - ``clk``
     - east
     - 3.5 ns
     - 10 ns
   * - ``apb_p*``
     - ``apb_clk``
     - north
     - 10 ns
     - 10 ns
   * - ``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - south
     - 2.0 ns
     - 10 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``apb_clk``
     - south
     - 2.0 ns
     - 10 ns

The same budget holds for inputs and outputs. Each input is taken to be
driven by an sg13g2_buf_4 and each output to carry 10 fF. Every input goes
into a flop next to its pin and every output comes from one, except
``m_axis_tready``, which reaches the output slice's load enable through a
few gates. ``rst_n`` and ``apb_rst_n`` reach their synchronizers within one
period of their own clock, and ``test_mode`` is a static mode pin.

Resets
======

``rst_n`` resets the ``clk`` domain and ``apb_rst_n`` the ``apb_clk``
domain, both active low. Each is asserted asynchronously and released
through a two-flop synchronizer of its own clock. Each must be asserted for
at least 100 ns with both clocks running. Longer and overlapping resets are
allowed, and they can be released in either order.

=================  ==================================================================
Reset              What it does alone
=================  ==================================================================
``rst_n``          The frame in progress and its fold are lost, with no summary, and
                   a record cut after its first beat is never completed. The core
                   restarts with frame number 0 and keeps ``s_axis_tready`` low until
                   it has fetched the APB registers' current values, at most 0.2 us
                   after the release. APB transfers go on meanwhile, and the status
                   registers keep their last copy until the next one arrives.
``apb_rst_n``      The register file holds ``apb_pready`` low, so a transfer waits.
                   After the release the registers read their reset values, which the
                   core takes as if they had been written then and uses from the next
                   frame. The frame in progress keeps its settings.
=================  ==================================================================

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` and ``m_axis_tvalid`` are low during ``rst_n``, and
``apb_pready`` is low during ``apb_rst_n``. Baikal-CCL ports and registers,
section Resets, gives the outcome of an access in the first cycle after each
release.

Test
====

=========  =============  ===========  ======================
Mode       ``test_mode``  ``scan_en``  Clocks
=========  =============  ===========  ======================
func       0              0            115 MHz and 50 MHz
shift      1              1            both 25 MHz
=========  =============  ===========  ======================

Scan is full. Every flop is a scan flop on one of eight chains, stitched in
placement order from ``scan_in[k]`` to ``scan_out[k]``.

=======  ===========  ==============
Chain    Clock        Flops
=======  ===========  ==============
0 to 6   ``clk``      1,369 or 1,370
7        ``apb_clk``  259
=======  ===========  ==============

No chain mixes the clocks or ends on the first stage of a synchronizer. A
full load takes 1,370 shift cycles, 54.8 us at 25 MHz. ``scan_en`` also holds
every clock gate open, and ``test_mode`` bypasses both reset synchronizers,
so that the tester drives the resets from the pins and holds them inactive
while the chains shift. The order of the flops on each chain is written to
``build/ccl/reports/scan_chains.txt`` by the stitching stage. Capture is not
a mode of its own in the constraints. Its paths are the functional ones,
which are timed at 115 MHz in func, and the reset pins reach the flops
through the bypass, which is timed in shift. ``scan_out`` carries nothing in
func.

The SRAM BIST ports are tied inactive, and ``A_DLY`` and ``B_DLY`` are tied
to 1, as the kit's datasheet asks. The macros are not on the chains and have
no register path from APB. The chip tests them through the functional path,
by sending frames whose records it knows.

Frame blanking
==============

A line takes 512 beats, and the block keeps up with a camera that sends one
line every 640 cycles of ``clk``. At the end of a frame the block folds its
records and sends them, and ``s_axis_tready`` stays low until the frame's
summary has left. A camera must leave at least 6,144 cycles (53.4 us at
115 MHz) after a frame's last line before the next frame's first beat, with
``m_axis_tready`` held high. That is under ten line times.

The longest frame we know, 765 reported single pixels in strips 0 to 2
beside 127 regions of two labels in strip 3, ends in 3,922 cycles (34.1 us),
and 1,020 reported single pixels in 3,740 cycles (Baikal-CCL block
specification, End of frame). A shorter gap loses nothing, because the next
frame's first beat waits at the port. Back-pressure on ``m_axis`` lengthens
the fold by the cycles it holds and, in the frames we know, by at most 391
cycles more.

Open items
==========

Each item stands in ``signoff/pending`` with its figure and cause. The
views above come from run r38's final database, on which ``make views``
passed its 32 checks.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Item
     - Figure
     - Meaning for the chip
   * - setup
     - -1.539 ns in func at slow_1p08V_125C (816 of 20,411 endpoints,
       worst the PEs' crossbar responses into the merge engines); +2.296 ns
       at typical (run r38).
     - The block does not yet close 115 MHz at slow inside, which the port
       views do not show.
   * - clock-pin slew
     - 823.8 ps against 150 ps at typical on 13 of 9,617 pins, a leaf in
       PE0 (runs r32 and r38).
     - Inside the block.
   * - port register skew on ``clk``
     - The register of ``s_axis_tready`` is clocked 0.566 ns after the mean
       at slow in sign-off (limit 0.5 ns) and 0.657 ns in the project's
       check (limit 0.3 ns) (runs r32 and r38).
     - ``s_axis_tready`` leaves later than the mean insertion suggests; the
       Liberty model's own arc for it is the figure to use.
   * - read-data load (release 1.0 only)
     - PE3's word B macro ``A_DOUT[23]`` drives 64.32 fF against 64 fF at
       slow in both modes (run r34); not on the pending list.
     - Inside the block.

Release 1.0
===========

Release 1.0 is commit 8e97c88 (tag ``v1.0``), the RTL and flow of commit
7d8f396, built from a clean checkout by run r34. Its views come from that
run's final database; ``make views`` passed its 32 checks on them. The
outline, pins, supply pins and TopMetal2 rules above are the same. Its
``--release`` verdict is SIGNOFF FAIL. Where its figures differ from those
above:

==========================================  =================================
Figure                                      Release 1.0 (run r34, sign-off)
==========================================  =================================
setup WNS, func, slow / typical             -1.583 ns (2,188 endpoints) /
                                            +2.385 ns
hold WNS, slow / typical / fast             +0.032 / +0.068 / +0.030 ns,
                                            the same in shift
``clk`` insertion at slow, typical, fast    2.98, 1.92, 1.31 ns (mean at the
                                            port registers)
``apb_clk`` insertion at slow, typ, fast    1.05, 0.66, 0.43 ns
``s_axis_tready`` register after the mean   0.94 ns at slow, 0.62 ns at
                                            typical (limit 0.5); own check
                                            1.003 ns spread at slow
clock-pin slew at typical                   815.7 ps on 10 pins
static IR drop, VDD / VSS                   0.112% / 0.136% at 35.09 mW
read-data load                              one pin at 64.32 fF (limit 64)
==========================================  =================================
