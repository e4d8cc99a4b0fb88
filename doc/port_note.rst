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

=====================  ==========  =====================================  =========================================
Wrapper                Instances   IHP SG13G2                             sky130
=====================  ==========  =====================================  =========================================
``ccl_sram_sp256x64``  8           one RM_IHPSG13_1P_256x64_c2_bm_bist    two sky130_sram_1kbyte_1rw1r_32x256_8
                                   (``u_macro``)                          side by side, low and high 32 bits
                                                                          (``u_macro_low``, ``u_macro_high``)
``ccl_sram_2p512x32``  1           one RM_IHPSG13_2P_512x32_c2_bm_bist,   one sky130_sram_2kbyte_1rw1r_32x512_8,
                                   written on port A, read on port B      written on port 0, read on port 1
``ccl_clock_gate``     11          sg13g2_slgcp_1                         sky130_fd_sc_hd__sdlclkp_1
=====================  ==========  =====================================  =========================================

The record words are ``u_pe[k].u_table.u_word_a`` and ``u_word_b`` in each
of the four table controllers, and the row buffer is ``u_row_buffer``. The
clock gates sit in the PEs, the table controllers, the merge unit, the
output formatter and the register file.

The wrapper ports map onto the macro pins as follows.

=====================  =================================  ==========================================
Wrapper port           IHP SG13G2                         sky130
=====================  =================================  ==========================================
``enable``             ``A_MEN``                          ``csb0`` (inverted)
``write``              ``A_WEN``, and ``A_REN`` when low  ``web0`` (inverted)
``byte_enable[i]``     eight bits of ``A_BM``             ``wmask0`` bit, one per byte
``write_enable``       ``A_MEN``, ``A_WEN``               ``csb0`` (inverted), ``web0`` tied low
``read_enable``        ``B_MEN``, ``B_REN``               ``csb1`` (inverted)
``clk``                ``A_CLK`` (and ``B_CLK``)          ``clk0`` (and ``clk1``)
=====================  =================================  ==========================================

The sky130 macros mask by byte, which is why the wrapper interface has byte
enables. The IHP wrappers widen each byte enable to eight bits of the bit
mask. On IHP every BIST input is tied inactive and ``A_DLY`` and ``B_DLY``
are tied to 1. On sky130 the unused read port of each 1 kbyte macro is
deselected (``csb1`` high).

Both clock gates are latch-based with a test enable, and they have the same
pin names (``CLK``, ``GATE``, ``SCE``, ``GCLK``). ``SCE`` is driven by
``scan_en`` on both kits.

Note that the two kits read differently. The IHP macros give read data
some time after the rising edge (Baikal-CCL block specification, section
SRAM timing). The sky130 model drives its output after the falling edge and
makes it unknown after the next rising edge. The pin-edge flop that captures
every read on the next rising edge serves both.

Figures
=======

===================================  ===========================  ===================================
Figure                               IHP SG13G2                   sky130
===================================  ===========================  ===================================
instances after synthesis            50,202                       48,972
of which SRAM macros                 9                            17
of which clock gates                 11                           11
one table macro (um2)                784.48 x 118.78 = 93,181     479.78 x 397.50 = 190,713
row buffer macro (um2)               685.49 x 219.77 = 150,650    683.10 x 416.54 = 284,538
macro area (um2)                     896,094                      3,335,939
worst setup slack, func              -0.013 ns, placed            +3.405 ns, post-synthesis
                                     (slow_1p08V_125C, 8.695 ns)  (ss_100C_1v60, 12.5 ns), estimate
===================================  ===========================  ===================================

All figures are from run r07, the first full pass of the frozen RTL. The
counts come from the synthesis statistics of ``make synth`` and ``make
sky130`` (``reports/synth_stat.txt`` of each build). Without the buffers
that ABC leaves, which the scan step removes, the IHP netlist has 47,155
cells. Macro areas are the sizes in the kits' LEF files, times the instance
count, so the sky130 reference needs 3.7 times the macro area of the IHP
block.

The IHP synthesis does not time its netlist, so its slack is the placed
figure (ideal clocks, 0.26 ns uncertainty and 5% derate). After routing,
sign-off reads -3.196 ns on the same corner (run r07), which the run record
explains. The sky130 slack is from ``make sky130``, which times the netlist
after buffering without wires (``reports/timing.summary``). Its cells are at
ss_100C_1v60, but the sky130 SRAMs have only a typical view (TT_1p8V_25C),
which the constraints derate by 10%. That slack is therefore an estimate.
The counts and areas rest on no timing model.

The sky130 netlist passes every run of the top-level testbench in the
gate-level simulation of signoff, from three random starts and from all ones
(48 runs with the kit's SRAM models), and so does the routed IHP netlist.

At the fast corner the IHP block pairs the SRAMs' fast_1p32V_m55C view
with the cells' fast_1p32V_m40C view, since the kit has no fast SRAM view at
-40 C. The sky130 reference has no fast-corner figure.
