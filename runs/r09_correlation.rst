=================================================
r09: timing correlation of the flow with sign-off
=================================================

In r07 the worst setup slack (func, slow_1p08V_125C) went from -0.013 ns at
placement to -0.139 ns after the tree, -0.896 ns at global route, -2.471 ns on
the flow's own extraction and -3.196 ns in sign-off. Each stage repaired
against parasitics that were too light, so this run finds where each step comes
from and fits the flow's wire values to the extraction that sign-off uses.

Nothing was placed or routed again. The run consists of OpenROAD timing
sessions at 4 threads on the r07 databases (place, cts, global_route and final)
and sign-off's r07 parasitics and reports. The endpoints are sign-off's 100
worst setup endpoints of func at slow. Each stage is timed the way the flow
times it: the placement estimate with ideal clocks at place, the placement
estimate with the built tree at cts, the stored global routes at global route,
and the flow's own SPEF at drt-own. Every session reproduced the r07 figure of
its stage to the picosecond before anything was changed.

Causes
======

**Own extraction against sign-off (0.62 ns).** Both use the same rule deck.
Sign-off extracts the final database again, and its SPEF equals the flow's byte
for byte apart from the header. For the slow corner it writes
``*C_UNIT 1.12 PF`` where the flow writes ``*C_UNIT 1 PF`` (0.88 at fast), and
resistance is left as extracted. Read with that scale, the flow's final database gives
sign-off's slack on all 100 endpoints to the picosecond (-3.196 ns, and -0.226
ns hold at fast).

**Global-route estimate against extraction (1.3 ns).** The estimate takes its
per-layer values from the platform's setRC.tcl, which were fitted on other
designs. The extracted values below are least-squares fits over the 71,447
signal nets of r07, with each net's extracted capacitance and summed resistance
set against its routed length per layer and its cut count from the final DEF.
The platform's Metal5 capacitance is 41% of the extracted one::

   set_layer_rc -layer Metal5 -resistance 6.84051E-04 -capacitance 8.57431E-05

Metal5 carries 44% of the wire on nets longer than 200 um. As a result, the
estimate put those nets at 0.64 to 0.76 of their extracted capacitance. On the
worst path the flop stage2_valid drove 141 fF in the estimate and 290 fF in
sign-off. The platform's cuts are a tenth of the extracted 20 ohm, and its
Metal2 and Metal3 resistance is 3.5 to 6 times too high.

==============  ==================  ================  ==================  ============
Layer           platform R, C       extracted R, C    sign-off slow C     share of
                (ohm/um, fF/um)     (nominal)         (x1.12)             signal wire
==============  ==================  ================  ==================  ============
Metal2          2.535, 0.169        0.440, 0.151      0.169               18%
Metal3          1.543, 0.183        0.445, 0.190      0.213               37%
Metal4          0.631, 0.166        0.441, 0.185      0.207               17%
Metal5          0.684, 0.086        0.442, 0.209      0.234               27%
TopMetal1       0.013, 0.111 (LEF)  0.013, 0.126      0.141               1.3%
Via1 to Via4    2 ohm               20 ohm
TopVia1         0.4 ohm             4 ohm
==============  ==================  ================  ==================  ============

**Placement estimate against routes (about 2.3 ns on these paths).** On the
final netlist with the tree built, the placement estimate with the fitted
values is still 2.3 ns optimistic on average. Nets that follow their Steiner
tree are routed at 1.03 times its length, and their capacitance is estimated
within 8%. The rest are nets that cross macro row T1 or T2. The macros block
Metal1 to Metal4, and the global router took these nets round the east end of
the row instead of over it on TopMetal1. For example, net48911 joins two cells
214 um apart across row T2, and its route reaches x = 1,750 um and is 1,645 um
long. 610 of the 14,369 nets with a tree over 100 um are routed at more than
twice the tree's length, up to 7.7 times. Every one of the 100 paths has such
nets, 3.8 per path on average, which add 3.2 mm of wire to a path. On the worst
path, stage2_valid has a 259 um tree and a 1,202 um route. TopMetal1 was hardly
used::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal5          918536        197246           21.47%             0 /  0 /  0
   TopMetal1         110774          7937            7.17%             0 /  0 /  0

No wire value can make the placement estimate see a detour of that size.

**Clock.** At placement the clocks are ideal. In sign-off the launch clock
reaches these paths 0.49 ns later than the capture clock on average. The
difference is 0.13 ns on the table address paths, 0.5 to 0.6 ns from the
table's pipeline flops, and 2.56 ns at the two clock-gate enables, whose gate
is clocked at 1.67 ns and whose enable flops at 4.22 ns. From the tree on the
clock is estimated better. With the fitted values the launch-minus-capture
error is -0.24 ns at cts and +0.01 ns at global route.

**Netlist after placement.** The hold repair at cts and at global route put
delay cells on the macro input paths. They add 0.85 ns on average to each table
address path (1.1 cells) and 1.44 ns to each table data path (2.1 cells). The
placement figure cannot include them.

**No difference.** The flow reads the same SDC as sign-off at every stage, so
it applies the same 5% derate on cells and nets and the same 0.26 ns setup
uncertainty. The slow views of cells and SRAMs are the same. The fast SRAM view
(fast_1p32V_m55C) is the same in both as well, and it matters only for hold.
The signal layer range (Metal2 to TopMetal1) matches what was routed and
extracted.

Settings
========

flow/ccl/parasitics.tcl holds the fitted values. For each of the flow's corners
it sets per-layer resistance and capacitance (set_layer_rc) with the cut
resistances. It also sets the placement averages (set_wire_rc -signal and
-clock), with capacitance scaled by 1.12 at slow and 0.88 at fast as sign-off
scales it. The signal average comes from the nets that stay within 30% of
their Steiner tree (2.0 ohm/um and 0.194 fF/um nominal), and the clock average
from every clock net (2.75 ohm/um and 0.205 fF/um). Metal1 carries no routed
signal wire here, so its values are the technology LEF's. The file takes effect
when read_constraints in flow/lib.tcl sources it in place of the platform's
file::

   source flow/ccl/parasitics.tcl        ;# replaces: source $::platform_dir/setRC.tcl

With that line the global-route session on the r07 database gives
-3.160 ns and -0.209 ns hold, the same as the figures below. Two more changes
lie outside this file:

- The Makefile's COMMON list needs flow/ccl/parasitics.tcl, so that a change
  of the values reruns the stages.
- final.tcl should read its own SPEF once for each corner with sign-off's
  scale: a copy with ``*C_UNIT 1.12 PF`` through ``read_spef -corner slow`` and
  one with 0.88 through ``read_spef -corner fast``. The drt-own figures
  marked "after" below were timed that way.

The derate, the uncertainty, the layer range and the 300 um wire-length limit
stay as they are. The limit acts on the Steiner tree, so it cannot see a
detour. At global route the fitted values let repair_design find the loads that
sign-off reports. The same r07 session finds 121 slew and 47 load violators,
against 2 and 2 with the platform's values. Sign-off found 104 and 45.

Figures
=======

Setup slack in ns at slow, on the r07 databases. "Before" uses the platform's
values, and "after" uses flow/ccl/parasitics.tcl (drt-own: the per-corner
reading above). Each group's row shows its worst endpoint in sign-off.

=======================  ===  ======================================  =====  =====  =====  =======  ========
Path group, before       n    worst endpoint                          place    cts    grt  drt-own  sign-off
=======================  ===  ======================================  =====  =====  =====  =======  ========
PE1 table address        11   u_word_b.u_macro/A_ADDR[6]               1.70   1.10  -0.40    -2.46     -3.20
PE1 queue_head           41   queue_head[56]                           0.22   0.09  -0.77    -1.98     -2.59
PE1 pending_a/b          18   pending_b[44]                            0.45   0.45   0.39    -1.78     -2.56
PE1 stage1_data          11   stage1_data[42]                          0.26  -0.03  -0.43    -1.79     -2.39
PE1 table data           10   u_word_b.u_macro/A_DIN[61]               0.95   0.47  -0.41    -1.51     -2.09
clock-gate enables       2    u_pe[1].u_pe.u_clock_gate.u_cell/GATE    3.80   0.14   0.24    -1.93     -2.63
xb_rsp, PE2, PE3, merge  7    xb_rsp_payload[23]                       1.86   1.65   0.45    -1.48     -2.21
=======================  ===  ======================================  =====  =====  =====  =======  ========

=======================  ===  ======================================  =====  =====  =====  =======  ========
Path group, after        n    worst endpoint                          place    cts    grt  drt-own  sign-off
=======================  ===  ======================================  =====  =====  =====  =======  ========
PE1 table address        11   u_word_b.u_macro/A_ADDR[6]               0.88   0.18  -3.16    -3.20     -3.20
PE1 queue_head           41   queue_head[56]                          -0.53  -0.66  -2.56    -2.59     -2.59
PE1 pending_a/b          18   pending_b[44]                           -0.43  -0.47  -1.81    -2.56     -2.56
PE1 stage1_data          11   stage1_data[42]                         -0.45  -0.81  -2.29    -2.39     -2.39
PE1 table data           10   u_word_b.u_macro/A_DIN[61]               0.17  -0.38  -2.13    -2.09     -2.09
clock-gate enables       2    u_pe[1].u_pe.u_clock_gate.u_cell/GATE    3.32  -0.93  -2.49    -2.63     -2.63
xb_rsp, PE2, PE3, merge  7    xb_rsp_payload[23]                       1.16   0.90  -1.74    -2.21     -2.21
=======================  ===  ======================================  =====  =====  =====  =======  ========

Endpoints without a prefix are in u_pe[1].u_pe.u_table. Over all 100 endpoints,
the flow's slack minus sign-off's:

===========  ================================  ================================
Stage        before: mean, spread, within      after: mean, spread, within
             0.15 ns                           0.15 ns
===========  ================================  ================================
place        +2.85, 0.73, 0 of 100             +2.10, 0.77, 0 of 100
cts          +2.56, 0.48, 0 of 100             +1.78, 0.51, 0 of 100
grt          +1.93, 0.42, 0 of 100             +0.12, 0.25, 69 of 100
drt-own      +0.62, 0.06, 0 of 100             0.00, 0.00, 100 of 100
===========  ================================  ================================

Whole-design WNS at place, cts and grt went from -0.013, -0.139 and -0.896 ns
to -1.103, -1.072 and -3.160 ns. The hold WNS at global route went from -0.105
to -0.209 ns (sign-off: -0.210 slow, -0.226 fast).

At global route the estimate is within 0.15 ns of sign-off on 69 endpoints. On
the 74 paths whose slews all stay inside the Liberty tables (last index 2.507
ns), the error is -0.01 ns on average with a spread of 0.09 ns, and 67 are
within 0.15 ns. The other seven are within 0.32 ns, and five of them are table
address paths. The remaining 26 paths each pass a pin at 2.9 to 4.0 ns of slew,
where the timer extrapolates. There the estimate is 0.04 to 0.76 ns optimistic.
With the fitted values each of those paths shows a slew violation at global
route, where with the platform's values none did. Repair at that stage should
therefore remove them.

At placement and after the tree the estimate stays about 2 ns optimistic. The
detours, the ideal clocks and the later hold cells explain it, and wire values
cannot correct any of them. A placement figure that holds to 0.15 ns needs
either no net across a macro row (each PE's cells held in its own channel, or
TopMetal1 crossings over the rows) or timing repair on a global route from
placement on. Neither was tried here.

Not checked
===========

- The flow was not rerun with the new values, so what repair makes of them,
  and the resulting area and hold cells, is unknown.
- Only the func mode at slow was correlated per endpoint. Hold, the fast and
  typical corners and the shift mode were compared by worst figure only, or
  not at all. The fast scale of 0.88 is sign-off's and was not fitted.
- The fits come from this one routed block. Metal1 was not fitted.
- Short nets under 20 um are estimated at 1.8 times their extracted
  capacitance at global route. The estimate's own wire length on those nets
  is twice the routed length (the routing cells are 7.2 um), and no per-layer
  value corrects that.
