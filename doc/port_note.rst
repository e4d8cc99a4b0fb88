=====================
Baikal-CCL port note
=====================

The IHP SG13G2 block and the sky130 reference are built from one RTL. Only
three wrappers know the kit: ``ccl_sram_sp256x64`` holds one 64-bit word of
a label record, ``ccl_sram_2p512x32`` is the row buffer, and
``ccl_clock_gate`` gates a unit's clock. Each has one version under
``rtl/ihp/`` and one under ``rtl/sky130/``, with the same ports, so the rest
of the RTL and the testbench never change between the kits.

Macros and clock gates
======================

=====================  =========  =====================================  =========================================
Wrapper                Instances  IHP SG13G2                             sky130
=====================  =========  =====================================  =========================================
``ccl_sram_sp256x64``  8          one RM_IHPSG13_1P_256x64_c2_bm_bist    two sky130_sram_1kbyte_1rw1r_32x256_8
                                  (``u_macro``)                          side by side, low and high 32 bits
                                                                         (``u_macro_low``, ``u_macro_high``)
``ccl_sram_2p512x32``  1          one RM_IHPSG13_2P_512x32_c2_bm_bist,   one sky130_sram_2kbyte_1rw1r_32x512_8,
                                  written on port A, read on port B      written on port 0, read on port 1
``ccl_clock_gate``     11         sg13g2_slgcp_1                         sky130_fd_sc_hd__sdlclkp_1
=====================  =========  =====================================  =========================================

The record words are ``u_pe[k].u_table.u_word_a`` and ``u_word_b`` in each
of the four table controllers, and the row buffer is ``u_row_buffer``. The
clock gates sit in the four PEs, the four table controllers, the merge unit,
the output formatter and the register file.

Both clock gates are latch-based with a test enable and have the same pin
names (``CLK``, ``GATE``, ``SCE``, ``GCLK``). ``SCE`` is driven by
``scan_en`` on both kits, so every gate is open while the chains shift.

Record word
-----------

=====================  =========================================  ==========================================
Wrapper port           IHP SG13G2                                 sky130, each of the two macros
=====================  =========================================  ==========================================
``clk``                ``A_CLK``                                  ``clk0`` (``clk1`` too, unused port)
``enable``             ``A_MEN``                                  ``csb0``, inverted
``write``              ``A_WEN`` with ``enable``, ``A_REN`` with  ``web0``, inverted
                       ``enable`` when low
``address[7:0]``       ``A_ADDR``                                 ``addr0``
``write_data[63:0]``   ``A_DIN``                                  ``din0``, bits 31:0 low and 63:32 high
``byte_enable[7:0]``   ``A_BM``, each bit widened to eight        ``wmask0``, bits 3:0 low and 7:4 high
``read_data[63:0]``    ``A_DOUT``                                 ``dout0``
=====================  =========================================  ==========================================

Row buffer
----------

=====================  =========================================  ==========================================
Wrapper port           IHP SG13G2                                 sky130
=====================  =========================================  ==========================================
``clk``                ``A_CLK``, ``B_CLK``                       ``clk0``, ``clk1``
``write_enable``       ``A_MEN``, ``A_WEN`` (``A_REN`` tied low)  ``csb0``, inverted (``web0`` tied low)
``write_address``      ``A_ADDR``                                 ``addr0``
``write_data``         ``A_DIN``                                  ``din0``
``byte_enable[3:0]``   ``A_BM``, each bit widened to eight        ``wmask0``
``read_enable``        ``B_MEN``, ``B_REN`` (``B_WEN`` tied low)  ``csb1``, inverted
``read_address``       ``B_ADDR``                                 ``addr1``
``read_data``          ``B_DOUT``                                 ``dout1``
=====================  =========================================  ==========================================

The sky130 macros mask by byte, which is why the wrapper interface has byte
enables. On IHP every BIST input is tied inactive, and ``A_DLY`` and
``B_DLY`` are tied to 1. On sky130 the second port of each 1 kbyte macro is
deselected (``csb1`` high).

Note that the two kits read differently. The IHP macros give read data some
time after the rising edge (Baikal-CCL block specification, section SRAM
timing). The sky130 model drives its output after the falling edge and makes
it unknown after the next rising edge. The pin-edge flop that captures every
read on the next rising edge serves both.

Figures
=======

===========================================  ===================================  ===================================
Figure                                       IHP SG13G2                           sky130 (estimates)
===========================================  ===================================  ===================================
instances after synthesis                    50,202                               48,972
of which SRAM macros                         9                                    17
of which clock gates                         11                                   11
one table macro (um2)                        784.48 x 118.78 = 93,181             479.78 x 397.50 = 190,713
row buffer macro (um2)                       685.49 x 219.77 = 150,650            683.10 x 416.54 = 284,538
macro area (um2)                             896,094                              3,335,939
worst setup slack after synthesis, func      +1.200 ns                            +3.405 ns
                                             (slow_1p08V_125C, 8.695 ns)          (ss_100C_1v60, 12.5 ns)
worst setup slack after placement, func      -0.013 ns                            not placed
worst setup slack at sign-off, func          -3.196 ns (run r07)                  not placed
worst setup slack at sign-off, current RTL   -2.212 ns (run r31, r23's routes     not placed
                                             without the ECO stage); -1.523 ns
                                             (run r32, after it); -1.539 ns
                                             (run r38, after the ECO stage
                                             of commit a8bc90c)
worst setup slack at sign-off, release run   -1.583 ns (run r34, release 1.0,     not placed
                                             commit 8e97c88: the RTL and flow
                                             of commit 7d8f396)
===========================================  ===================================  ===================================

Every figure is from run r07, the first full pass of the frozen RTL, unless
the row says otherwise. The three RTL fixes made after r07 (a reset on the
run accumulator's area, constant register bits, and the fold's gathered
additions) raise the IHP netlist to 55,615 instances with the same
post-synthesis slack of +1.200 ns, and change the sky130 netlist's
post-synthesis slack to +2.860 ns (an estimate), both from ``make synth``,
``make synth-timing`` and ``make sky130`` on that RTL. The counts come from the synthesis statistics of
``make synth`` and ``make sky130`` (``reports/synth_stat.txt`` of each
build). Without the buffers that ABC leaves, which the scan step removes,
the IHP netlist has 47,155 cells. The sky130 netlist keeps its buffers and
has 48,955 cells beside its 17 macros. Macro areas are the sizes in the kits' LEF files times
the instance count, so the sky130 reference needs 3.7 times the macro area
of the IHP block. The counts and areas rest on no timing model.

Both slacks after synthesis are read the same way, with ideal clocks and no
wires, after the nets that leave a unit (the reset tree above all) have been
buffered without placement. For sky130 this is the timing step of ``make
sky130`` (``reports/timing.summary``). The IHP flow does not time its netlist
after synthesis, so its figure was read by an OpenSTA session with the same
steps on the synthesized netlist of run r07, with the kit's SRAM views at
slow_1p08V_125C. Its worst path is the row buffer's read into a PE's
pin-edge flop. The placed figure is the flow's own (ideal clocks, placement
parasitics, 0.26 ns uncertainty and 5% derate). At sign-off, with the clock
tree and extracted wires, run r07 reads -3.196 ns on the same corner, which
its run record explains; run r31, the first sign-off of the current RTL,
reads -2.212 ns, run r32, after the ECO stage, -1.523 ns, and run r38,
whose ECO stage reads the constraints after the parasitics, -1.539 ns. The
release run, r34, made from a clean checkout of release 1.0, reads -1.583
ns: its global route stage repaired less of the setup than r23's did
(TNS -1,386 ns against -833 ns), since the repair depends on the thread
count.

The sky130 figures are estimates. Its cells are at ss_100C_1v60, but the
sky130 SRAMs have only a typical view (TT_1p8V_25C), which the constraints
derate by 10%. The sky130 netlist passes every run of the top-level
testbench in the gate-level simulation of signoff, from three random starts
and from all ones (48 runs with the kit's SRAM models), and so does the
routed IHP netlist.

At the fast corner the IHP block pairs the SRAMs' fast_1p32V_m55C view with
the cells' fast_1p32V_m40C view, since the kit has no fast SRAM view at
-40 C. The sky130 reference has no fast-corner figure.
