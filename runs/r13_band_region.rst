=========================================
r13: regions for every unit (stopped)
=========================================

``make build/ccl/global_route.odb`` at 8 threads on commit 570222e. To take
the free units out of the opening between the middle band and the east
column, where r11 and r12 overflowed, the formatter, the register file and
the crossings got a region in a 150 um strip along the east edge, and the
sequencer and the taps one in the middle band west of the row buffer::

   region east: 2094.5-2244.5 x 11.3-1493.1 um, 2483 cells, 64027 um2, 28.8% of the region
   region band: 10.1-496.9 x 627.7-882.1 um, 1797 cells, 44848 um2, 36.2% of the region

Placement then missed by 6.98 ns (ideal clocks, fitted wire values), where
r12 had -0.049 ns::

   u_pe[0].u_pe.rb_rd_addr[5]$_DFFE_PN0N_/D (sg13g2_sdfrbpq_2)    8.08   14.03   -5.95 (VIOLATED)

The worst paths run from PE0's row prefetch to its row buffer read address
flops, through 15 gates with a wire buffer after nearly every one. That
logic belongs to the row buffer's interface, which stays free. Global
placement keeps cells that belong to no region out of every region, and
with the band region added, the only space left to them between PE0 and the
row buffer was the middle band east of the row buffer and the opening
beside the east ends of T1 and T2, so the logic was strung out along them.

The run was stopped after placement. The sequencer and the taps are free
again in the next run, and the east strip region stays.
