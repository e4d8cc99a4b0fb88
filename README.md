# Baikal-CCL

**Not signed off.** Release 1.0 (commit 8e97c88, tag `v1.0`) was built
from a clean checkout of its design commit 7d8f396 by run r34, and `signoff run signoff/ccl.toml --release`
gives SIGNOFF FAIL on it: setup (-1.583 ns at slow), the clock-pin slew and
port register skew, and one SRAM read-data pin 0.32 fF over its load
limit. Section Release 1.0 below has its figures; section Status has the
latest work on main. Main's RTL (commits b4f1011 and af7ef4a) mends five
faults of the RTL that run r39 and release 1.0 were built from; no layout
of the mended RTL has been routed or signed off yet, and the newest one
(run r61) stopped after its first detailed routing stage.

Baikal-CCL is the connected-component labelling engine of a line-scan
inspection processor. It takes a 2,048-pixel line as 512 beats of a 32-bit
AXI4-Stream, labels the 8-connected regions of bright pixels in four 512-column
strips at one pixel per cycle each, and at the end of each frame sends one
two-beat record per qualifying region (area, first moments, bounding box) and a
frame summary on a 64-bit AXI4-Stream. Settings and status are on APB. This
repository ports the block from sky130 to IHP SG13G2 at 115 MHz, flat, with
nine SRAM macros; the sky130 build stays a synthesized reference of the same
RTL.

![Placed block, run r12](runs/r12_place.png)

*Placement of run r12: the eight table macros in four rows, each PE with its
table controller in a region along its own row's pin edge, the row buffer in
the middle stack, the merge unit in the east column.*

## Status

Five RTL faults are mended on main, each with a test that failed on the
RTL before its mend and passes after it (records
`runs/r50_rtl_faults_and_new_layout.rst` and `runs/r54_back_pressure.rst`):

| Fault | Mend | Test |
|---|---|---|
| A one-beat frame kept the next frame's settings frozen until the frame after it had used them | `MIN_AREA` and `FRAME_LINES` are taken with each TUSER beat at its push, and the copy is frozen only while a TUSER beat waits behind a frame | bench run `one_beat`, which also sweeps a settings copy across the push cycle of a TUSER beat that waits behind a frame |
| With `MERGE_QUEUE_DEPTH` 10 the labelling stalled at 8 merges a line and the stream at 9 | each queue holds four entries beyond the depth for the merges still in the PE, and stalls only above 10 | bench run `queue_depth` (N = 1 to 10 without a stall) |
| The end of frame took about 20 cycles per reported region (14,961 cycles for 1,020) | pass 3 streams both words of every label in all four strips at once, so records leave back to back | bench run `records` (worst 3,750 cycles) |
| Back-pressure on `m_axis` lengthened the end of frame by far more than the cycles it held (256 records, low 2 of every 8 cycles: 3,062 cycles against 2,222 plus 340 held) | an engine offers its record whenever it has one, and the formatter holds six records, which cover the nine-cycle round trip of an engine that restarts its scan | bench run `records`, case `back_pressure` (every replay within its frame's figure plus the cycles held) |
| A reset could hand the other domain a held bus loaded while that reset was clearing it | each held bus loads on a registered flag that its reset clears | `tests/reset_race` (CI step `ci-reset-race`), a gate netlist of the crossings with skew between the reset's loads |

Sign-off's faults check plants each of the five back into a copy of the
project and expects its test to fail (`tests/faults/`, 5 of 5 caught by
`signoff run --only faults` on the tree of commit af7ef4a). The bench has
eleven runs: five case files play in one run and the run `records` plays
two, so the list stays within sign-off's limit of twelve. The ECO stage
(`flow/ccl/eco.tcl`) belongs to the flow and is not tied to one layout;
the tree holds no ECO script or metal patch made for a layout of the RTL
before the mends.

Runs r50 to r52 laid out the RTL of the first four mends (records
`runs/r50_rtl_faults_and_new_layout.rst` and
`runs/r51_global_route_repair_and_detours.rst`): placement -0.703 ns, the
clock tree stage -1.623 ns (a chain of 45 rebuffers into engine 0's
gather registers) and the global route stage -4.214 ns, TNS -881.3 ns
(r50b), with no overflow. The last came from a hold delay cell at the
driver of the sequencer's frame start, which fans out to all four PEs; a
repair inside an incremental session reads far shorter wires for the nets
it changes than the router gives them when the session ends. The long
wires come from the floorplan: in r50b's first global route 790 nets
detour by more than 400 um beyond their pins' box, 631 of them through
the east column, because the middle stack of rows T1 and T2 and the row
buffer leaves only TopMetal1 to cross 1,600 um of the block's width
(measured with `flow/detours.py` and `flow/gcell_use.tcl`). Detailed
routing of r50b's database had 1,572 violations after iteration 8 over
the word B macros of T1 and T2 (run r52 at 12 threads, and run r53, the
same database at 8 threads, which gave the same counts through iteration
6: 61,148, 23,361, 21,706, 6,211, 3,835, 2,523 and 2,043), and both were
stopped.

Run r55 lays out main's RTL with all five mends (record
`runs/r55_formatter_region.rst`): 59,655 cells after synthesis. Global
placement diverged with the formatter's larger netlist until its density
penalty's growth was capped (commit 8edbced); a region for the formatter
was tried too and made global routing overflow by 83 beside T1's east
end, so it was dropped. Placement ends at -0.344 ns, TNS -66.9 ns.
The clock tree stage now takes the second repair round's rebuffer
chains out again after the hold cells (commit d76565f): it ends at
-0.452 ns (-1.687 ns without), and the global route stage at -1.574 ns,
TNS -435.7 ns, hold -0.453 ns, with no overflow (-5.911 ns without, on
the register file's read data). Detailed routing of that database ran to
iteration 5 (64,789, 25,312, 23,110, 7,225, 4,241 and 3,124 violations,
7 threads) and was stopped for the end of the working period.
Run r56 (record `runs/r56_detailed_routing.rst`) routed the same
database again at 12 threads: 441 violations after iteration 13, 5 h 08
min after its start, mostly over row T2's word B macros and along the
merge region's west edge. It was stopped, with no database saved.
Run r57 (record `runs/r57_topmetal1_capacity.rst`) finds the cause of
that tail: TopMetal1's track pitch (2.28 um) is less than its width plus
spacing (3.28 um), so only about half the tracks that global routing
counts can carry wires side by side, and over T2's word B it filled them
(200 nets on 344 counted tracks). With TopMetal1 held to two or to two or
three tracks a gcell, global routing overflowed (by 162 and by 35), so
the crossing of the middle stack needs more than TopMetal1 can carry, and
the flow's adjustments stay as they are. r57 also showed that a second
`detailed_route` on a saved, routed database goes on from its wires
(1,762 violations saved after iteration 8, 1,765 after the second run's
first iteration, in 1 min 9 s), so `make route` now runs detailed routing
as three stages that each save their database: `detail_route` to
iteration 8, then `route_more` and `route_end`, each a new
`detailed_route` of iterations 0 to 13 on the last stage's wires, each
able to end in a working period of its own. Run r58 (record
`runs/r58_second_routing_stage.rst`, flow of commit d8448cf, 8 threads)
ran `route_more` on r57's saved first stage: 443 violations after its
iteration 13, in 3 h 49 min, 312 of them over T2's word B and 64 over
T1's word B, the same place as r56's tail. Its database was lost with
the machine before `route_end` had run on it. Timed on the flow's own extraction
(r58a), r57's first stage (1,762 router violations, before any ECO) reads
-1.722 ns setup at slow, TNS -677.7 ns, 1,730 endpoints, and -0.321 ns
hold at fast (262 endpoints, 68 on scan data pins). The sign-off figures
in the rest of this section and in the table are still those of r39 and
earlier runs, on the RTL before the mends.

Runs r59 to r62 (records `runs/r59_rebuild_and_macro_gap.rst` and
`runs/r61_power_grid_pitch.rst`) rebuilt the layout from main's
committed files in empty build folders on new machines. The global route
stage does not repeat from run to run on the same clock tree database:
r59 ended it at -2.301 ns and r60 (commit 89dd48c) at -1.485 ns (TNS -396.4 ns). Detailed
routing of that flow leaves about 1,750 violations after iteration 8
(r59: 1,742 in 2 h 47 min at 8 threads), over the word B macros of T2
and T1 and in the east column, and the stages after it need several
hours more. A 70 um gap between the word macros with its rows taken out
did not help: the gap opens under the row buffer, and global routing
overflowed there by 32 (r60a) or sent more nets round (r60b). Main's
power grid now has a TopMetal1 stripe every 113.4 um instead of every
37.8 um (commit eacc9aa, run r61), which gives the global router 10% more
Metal2, 9% more Metal4 and 16% more TopMetal1: 540 nets detour by more
than 400 um against r60's 808, and the global route stage ends at -0.961
ns, TNS -83.7 ns, hold +0.003 ns, with no overflow. Its first detailed
routing stage saved 1,762 violations after iteration 8 in 1 h 55 min at
10 threads: 548 over the word B macros against r59's 1,058, but 1,206 in
the east column against 655, along the merge region's west edge at the
middle band's height. On the flow's own extraction of that stage, before
any ECO, setup reads -0.893 ns at slow, TNS -96.5 ns (r59's: -2.570 ns),
and hold -0.098 ns at fast. The new grid's static drop has no sign-off figure
(OpenROAD's estimate at placement: 0.54% on VSS). With TopMetal1 held to
its real capacity (adjustment 0.15), the new grid routes globally without
overflow, where the former one overflowed by 35 (r57d): only 73 nets
cross T2 on TopMetal1 against 176, but 863 detour by more than 400 um and
the global route stage ends at -2.202 ns, TNS -583.6 ns (r62, not
committed); its detailed routing had not ended when the working period
did.
**The mended RTL has no finished layout.** The newest one (r61) stopped
after the `detail_route` stage, and no `route_more`, `route_end`,
cleanup, ECO, GDS, `make signoff` or `make views` has run on it. The last
finished layout is run r39's (the flow of commit a8bc90c on the RTL
before the mends), and release 1.0 was built from commit 7d8f396. The
whole chain takes longer than a working period, and the build folder was
lost with the machine at the start of each of the last two working
periods.

The block is **not signed off**; release 1.0 is described in its own
section below. The latest sign-off of main's flow is run r39 (record
`runs/r39_signoff_of_new_clock_tree.rst`): `make signoff` on run r35a's
routed database (the clock tree stage of commit a8bc90c on run r23's
placement, routed at 6 threads), with the ECO stage of that commit, in a
build seeded with r23's placement, not a clean checkout. Its verdict is
SIGNOFF FAIL with 25 checks passing: electrical fails on one SRAM
read-data pin (the row buffer's `B_DOUT[2]`, 64.8 fF against 64 fF), and
setup, the clock items and the record are open on their rows in
`signoff/pending` (the record holds release 1.0's figures). Routing,
antenna, LVS, DRC, IR drop, equivalence, gate-level simulation, crossings,
coverage and hold pass. The sky130 reference passes its judged checks. Of
the project's own checks on the final layout, scan shift, four-state,
floorplan and the fold budget pass, and the clock skew at the port
registers fails (0.759 ns against 0.300 ns at slow). `make views` on it
passes its 32 checks.

Setup is -1.430 ns at slow (623 endpoints, TNS -250.3 ns; +2.462 ns at
typical), the best sign-off figure so far (run r38 with the old tree:
-1.539 ns, 816 endpoints). Hold is met at every corner in both modes
since the stages read the constraints after the parasitics (run r35). The
clock tree changes of commit a8bc90c took the clock-pin slew from 823.8 ps
on 13 pins to 168.7 ps on 5 (limit 150 ps, all on one leaf net of the
register file's gated tree) and the port register skew from 0.566 ns
(s_axis_tready late) to 0.501 ns (tap_valid early; limit 0.5 ns).

The setup paths left end in the merge unit (757 of r38's 816 failing
endpoints): its four engines stand 1.1 mm apart along the east column
beside their PEs' table ports, the crossbar's arbiters sat in the column's
south half, so an engine's request ran there and back within one cycle,
and the tables' response tags run from the PE regions to the far engines.
Main's floorplan now gives the arbiters a placement region of their own at the
middle band's height (run r40, record `runs/r40_crossbar_region.rst`):
judged at the global route stage against main's flow at the same thread
count, TNS went from -499.8 to -366.5 ns and the worst path from -2.082 to
-2.000 ns, with no overflow; a first form of the box on the merge region's
west side overflowed global routing by 74 and was moved. It has not been
routed. The electrical misses are single pins a few tenths of a percent
over their load limit, which the ECO stage had passed: with a 5% margin on
macro outputs (run r41, record `runs/r41_eco_load_margin.rst`, on r39's
routed database) the read-data pins pass and setup reads -1.413 ns, but
sign-off then read 300.3 fF against 300 fF on a logic cell's output, so
the ECO stage now keeps every output 5% under its limit (commit e26ff06).
Its runs on the same database (r41b, r41c) did not reach sign-off: the
rerouting left one short to a supply stripe on a net that the ECO had not
touched, over a table macro's edge, after three attempts, and the stage
dropped its functional repair, as it is written to. Taking the wires off
the nets around the violation as well did not help, and that change was
reverted. So one unroutable net can cost the ECO stage its whole
functional repair; this weakness is open.

The clock tree stage now splits leaf nets whose registers spread over
150 um and hangs port registers of `clk` that lie more than 0.3 ns from
the port mean on branches of their own (commits 5252688 and 9509aa6, run
r42, record `runs/r42_clock_leaves_and_port_registers.rst`). Judged at the
global route stage on placement-estimated wires, the port register spread
at slow went from 0.405 ns in the r40 control to 0.286 ns, and TNS from
-499.8 to -220.3 ns, with no overflow. That run went on as the first
routed run of the crossbar region and the new clock rules (clone of main,
empty build folder, 12 threads). Detailed routing came down from 55,387
violations to 121 after 14 iterations; its iteration 15 then ran for over
an hour in one worker at the east end of PE1's word B macro, and the run
was stopped. The record of runs r43 to r45
(`runs/r43_routing_hotspot.rst`) finds the cause: the opening between the
macro rows' east end and the merge region, which the nets from PE1's
table pin edge to the merge unit and the crossbar cross, stood at 86 to
101% cell density with about 300 repair buffers and at its Metal4
capacity in global routing, and the router cleared it only by moving 18
nets into the Metal4 gaps between the macro's supply stripes, where 83
shorts stayed. A Metal4 blockage over the macros (r43) did not keep the
router out and was taken out again; padding the cells in the opening and
a larger Metal4 reserve there (r44) overflowed global routing and were
taken out too. Main's power grid leaves out the via stacks under its
stripes over the opening, which frees about 20 tracks each on Metal2
and Metal4 there (commit a9a0025, run r45): global routing has no
overflow, and detailed routing had 462 violations after iteration 9
against r42's 686 (133 Metal4 violations in T1's macros against 146).
That run was stopped unfinished. Run r46 (record
`runs/r46_routing_over_t1.rst`; `make signoff` in a clone of 572a366,
whose flow is a9a0025's, 12 threads) took the same route on: the opening
was clear from iteration 13, iterations 15 to 18 took about half an hour
each on the east end of PE1's word B macro in row T1, and then the count
fell fast, to 2 violations after iteration 62 (4 h 48 min from the start
of detailed routing). Both are Metal5 shorts to the macro grid's supply
stripe on T1's top edge, on nets that cross T1's east end, the same kind
of short that cost run r41's ECO stage its repair. The stage's first
antenna round (34 nets) was running when the run was stopped with the
working period, so no routed database of the current flow exists yet, and
sign-off's figures above remain r39's. A Metal5 reserve over the east end
of the rows' east macros halved the turns that the router had left its
guides at in global routing, but in the global route stage it sent a
register file net on a 1.1 mm detour round the full opening (-1.962 ns,
run r47), and is not in the flow. The grid change has not been through
sign-off's IR check yet (the check needs routed nets).

Three flow changes follow from r46. Detailed routing now saves its
database as the router leaves it, and the antenna rounds, which in r46
began a second routing of the whole block (2,481 violations at its start,
97 after an hour), moved into the ECO stage: it puts the diodes on the
routed input beside its own repair cells, so that one run of the router
takes both (commit 2b5b845). The ECO stage reads the list of violations
that its input has and drops its repair only for violations that its input
did not have, so a short that the routing stage left no longer costs the
functional repair; a new violation on a net that the ECO did not touch
(run r41's case) still does, and that weakness stays open. A cleanup
stage between them takes the wires off the nets of the router's last
violations and of every net whose guides come within 10 um, then 25 um,
and routes them again, keeping the result only with fewer violations
(commit ae4f70a; its mechanics were tried on r39's routed database with one
violation record placed where r41's short was: 35 nets routed again, 0
violations). Run r48 (record `runs/r48_routed_database_and_cleanup.rst`), the
detailed routing stage of 2b5b845 on r46's global routes at 12 threads,
repeated r46 exactly (2 Metal5 shorts after iteration 62, in 4 h 03 min)
and saved the routed database. The cleanup stage on it took the wires off
42 nets and came down to 1 violation, a TopMetal1 short in the same band
on T1's top edge, by about iteration 8, and still had it at iteration 52
when the machine was replaced; the build folder with r48's databases
went with it, so neither the cleanup stage's result nor an ECO stage of
the current flow is known. Run r49 (record
`runs/r49_clean_build_on_a_new_machine.rst`) builds main's flow (commit
7721174) from an empty build folder on the new machine (`make signoff
NUM_THREADS=12 SIGNOFF_FLAGS=--record`). Placement repeats r45
(-0.170 ns), but the global route stage ends at -1.017 ns, TNS -303.6 ns
and hold -0.066 ns with 0 overflow (r45: -1.385, -306.3 and -0.120 ns):
from the same flow files, this machine's tools give another result at the
clock tree or global route stage (which one was not traced). Its detailed
routing had 546 violations after iteration 9 (r46: 462), with iterations
from the sixth on running long on one worker, and it was in iteration 10
when the working period ended, so no routed database of the current flow
exists. A full `make signoff` takes about 1 h to global routing, 5 h of
detailed routing, 2 h of ECO and 45 min of sign-off at 12 threads: it
spans working periods and needs the build folder kept between them.

The outline is frozen with the RTL: die 2,254.56 x 1,504.44 um (3.392 mm2,
aspect 1.499), sized at 56% starting utilization from the frozen RTL's
synthesis in run r07. Three RTL changes have been made since, each for a
failing check, and they raise the first placement's utilization to 58.7%
inside the frozen outline. Run r23's routed database is the first layout
built from them.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func | 115 MHz (8.695 ns), 0.26 ns uncertainty, 5% derate | WNS -1.430 ns, 623 of 20,411 endpoints (-250.3 ns in all); worst a table's response tag into a merge engine; +2.462 ns at typical (r38: -1.539 ns; release 1.0: -1.583 ns). Main's mended RTL has no finished layout: -1.722 ns, TNS -677.7 ns on a first routing stage before any ECO (r58a, the flow's own extraction), and -2.570 ns, TNS -737.7 ns on r59's first routing stage by the same measure (-2.301 ns after its global route stage). With the grid of commit eacc9aa: -0.893 ns, TNS -96.5 ns on r61's first routing stage (1,762 router violations left, the flow's own extraction, before any ECO; -0.961 ns after its global route stage), hold -0.098 ns at fast | r39, signoff; r58a, r59, r61 | open |
| Hold at slow and fast, func and shift | met, 0.05 ns uncertainty | met: +0.158 ns at slow, +0.092 ns at typical, +0.031 ns at fast, the same in shift (r32: one endpoint, -0.248 ns) | r39, signoff | closed |
| Slew, load, fanout | Liberty and SDC limits | one pin over: the row buffer's `B_DOUT[2]` at 64.8 fF against 64 fF at slow (release 1.0: a table word's `A_DOUT[23]`, 64.32 fF); none in r32 and r38; r41 with a 5% margin on macro outputs: a logic cell's output at 300.3 fF against 300; the ECO stage now keeps every output 5% under its limit | r39, r41, signoff | open |
| Clock-pin slew at typical | 150 ps | 168.7 ps on 5 of 9,617 pins, one leaf net of the register file's gated tree (r38 with the old tree: 823.8 ps on 13); leaf nets over 150 um are split from 9509aa6 (470 buffers on 155 nets in r42), not yet routed | r39, signoff; r42 | open |
| Port registers near the mean clock arrival | 2% of the period or 300 ps (sign-off's limit 0.5 ns) | clk: 0.501 ns in signoff (tap_valid's register early; r38: 0.566 ns, s_axis_tready late); 0.759 ns above the port registers' mean at slow in the own script; apb_clk 0.162 ns. With the port register branches of 9509aa6, 0.286 ns at slow after the global route stage (estimate on placement wires; r40 control 0.405 ns) | r39; r42 | open |
| Static IR drop from the assumed TopMetal2 feed points | 3% per rail | 0.148% (1.77 mV) on VSS, 0.105% on VDD, at 35.3 mW of workload power, on r32's grid (a TopMetal1 stripe every 37.8 um). Main's grid, a stripe every 113.4 um with 317 feed points, has no sign-off figure: OpenROAD's estimate at placement reads 0.54% on VSS and 0.39% on VDD (0.13% for r32's grid on the same placement) | r32 (and r31), `signoff run --only ir`; r61, estimate | closed for r32's grid; open for main's |
| Routing, antennas, LVS, DRC (kit deck) | no violation | all pass after the ECO (density not checked by the deck) | r32, signoff | closed |
| Routing of the new floorplan | no overflow, no router violation | r23: global routing 0 overflow, 462 nets detouring over 300 um; detailed routing 0 violations after iteration 42; the ECO's rerouting 0 after 17 iterations (r30, r38). Clean run r34 (12 threads): 0 overflow; 1 violation after 59 iterations and 2 after its antenna round, left to the ECO stage. r35a (new clock tree, 6 threads): 0 after iteration 48. r42 (crossbar region, split clock leaves): 121 after iteration 14, stopped in iteration 15; r45 (no via stacks in the opening east of the rows): 0 overflow, 462 after iteration 9 (r42: 686), stopped unfinished; r46 (the same flow on): 2 after iteration 62 (4 h 48 min), stopped in its first antenna round; r48 (routing stage that saves its database): the same 2 in 4 h 03 min, the cleanup stage on it 1 from about its iteration 8 to 52, lost with the machine before it ended; r49 (the same flow from an empty build folder on a new machine): 546 after iteration 9 (r46: 462), stopped in iteration 10; main's RTL with the mends, r55's database: r56 441 after iteration 13, stopped; r57e's saved first stage 1,762 and r58's saved second stage 443, both lost with the machine; r59 (the same flow from an empty build folder): 1,742 after iteration 8, saved; `route_more` not finished; r61 (a TopMetal1 stripe every 113.4 um, commit eacc9aa): 0 overflow, 1,762 after iteration 8 (548 over the word B macros, 1,206 in the east column), saved, not routed further | r23, r30, r34, r35, r42, r45, r46, r48, r49, r56, r57, r58, r59, r61 | closed for r23's database; open for the current flow |
| Hold cells | 2,000 budget | 1,291 in the final netlist (r32: 1,289) | r38 | met |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape (own check) | r32 | closed |
| Scan | 8 chains, 0 to 6 on clk, 7 on apb_clk | chains of 1,337 (x7) and 258 pass shift on the final netlist of the RTL before the mends (r32); the mended RTL stitches chains of 1,369 or 1,370 and 259 (r50), not yet shifted on a final netlist | r32, r50 | open for the mended RTL |
| No control output unknown after reset (four-state, Icarus) | RTL and final netlist | RTL, synthesized and final netlists pass | own check, r31, r32 | closed |
| Final netlist against the RTL (`signoff rtl`) | proved or matched | every compare point passes on the final netlist (30 of 31,473 rest on 20,000 random cycles); the check failed only on its stale open row, now removed | r31, r32, signoff | closed |
| Standard cells | about 31,000 (estimate, corrected) | 59,655 after synthesis of main's RTL (r55), 56,888 with four of the five mends (r50), 55,615 before them; 50,202 for r07's RTL, 73,111 in its final netlist | synthesis, r07 | estimate corrected |
| Tie cells | shared where the kit allows | 8,514 in r07; 1,664 after sharing within 40 um (r11), 1,807 of 9,260 with the current RTL (r12) | r07, r11, r12 | closed |
| Outline | 3:2, 56% starting utilization, frozen | 2,254.56 x 1,504.44 um (aspect 1.499); 55.9% at the freeze, 58.7% with the current RTL | r07, CI | frozen |
| PE regions | each PE between one pair of macro rows, about 70% routed | every PE's flops between one pair of rows; PE0 61.0%, PE1 67.4%, PE2 63.8%, PE3 62.8%, merge 71.6% of their regions in the final layout | r32 | closed |
| Line rate (bench workload, `line_cycles`) | 640 cycles at most | 640.00 | bench | closed |
| End of frame, one region of 1,020 labels | 6,144 cycles (plan) | 3,644 (3,396 before pass 3 read both words) | bench run whole | closed |
| End of frame with reported regions | 6,144 cycles (plan) | 3,750 at most over the records case's 15 frames (1,017 records beside a region of four labels); 3,740 for 1,020 single-pixel records (14,961 before the mend) | bench run records | closed |
| End of frame with back-pressure on `m_axis` | longer than without by the cycles held and at most 391 more (integration notes) | every replay of the case back_pressure ends within its frame's figure plus the cycles held, none beyond them (256 records, low 2 of every 8 cycles: 2,382 cycles against 2,212 plus 170 held; 3,062 against 2,222 plus 340 before the mend); the frames of the block specification, Output, that run up to 391 cycles beyond are not in the case | bench run records | closed |
| Merges a line in one strip without a stall | `MERGE_QUEUE_DEPTH` = 10 | 10 in both variants, at 2, 3, 4 and 6 columns apart; the first stall at 13 | bench run queue_depth | closed |
| End of frame, four regions rooted in one table | 6,144 cycles (plan) | 3,539 (7,365 before the gather) | fold budget test | closed |
| Coverage | 90% of lines and branches | 99.46% lines, 99.36% branches | `signoff run --only coverage` on c3dcdd8 | closed |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30 and 17 of 20 control; for the seven survivors no bench test has been found (section What is closed and what is open) | `signoff run --only mutants` on 39eab64 | closed |
| sky130 reference | passes the bench; size and slack recorded | bench, gate-level simulation, rtl and mutants pass; post-synthesis WNS +2.860 ns at ss_100C_1v60 (estimate, typical-only SRAM models) | own runs | closed (function and logic) |

## Release 1.0

Release 1.0 is commit 8e97c88 (tag `v1.0`): the RTL and flow of commit
7d8f396 with the record file that its release run wrote, and it is **not
signed off**. Run r34 (record `runs/r34_release_run.rst`) made it in a
fresh clone with an empty build folder at 12 threads: `make signoff` to
the GDS, whose sign-off step ended in SIGNOFF ERROR because that commit
passed `--release --record` together; then, in the same clone and build
folder, `make signoff SIGNOFF_FLAGS=--record` (no stage ran again), the
release commit with `runs/signoff.csv`, and `signoff run signoff/ccl.toml
--release` on it, with `make views` beside them. The release verdict is
**SIGNOFF FAIL**: 26 checks pass; slack, clocks and electrical fail. lock
read N/A in the clone, which has no locked limits beside it; CI runs that
check. `make views` built every view and its check passed its 32 items.
Main has the release commit merged, so `runs/signoff.csv` is the record of
release 1.0.

| Target | Required | Release 1.0 (run r34, sign-off) | State |
|---|---|---|---|
| Setup at slow_1p08V_125C, func | 115 MHz (8.695 ns) | WNS -1.583 ns, 2,188 of 20,411 endpoints (-1,102 ns in all); +2.385 ns at typical, +3.172 ns at fast | open |
| Hold, func and shift | met | +0.032 / +0.068 / +0.030 ns at slow / typical / fast; shift +0.032 / +0.030 ns | closed |
| Clock-pin slew at typical | 150 ps | 815.7 ps on 10 of 9,617 pins | open |
| Port registers near the mean clock arrival (sign-off) | 0.5 ns | 0.943 ns at slow, 0.618 ns at typical (s_axis_tready's register); own check 1.003 ns at slow against 0.300 | open |
| Slew, load, fanout | Liberty and SDC limits | one pin over: PE3's word B macro `A_DOUT[23]` at 64.32 fF (limit 64), func and shift, slow | open (not on the pending list) |
| Routing, antennas, DRC, LVS | no violation | pass; 0 router violations | closed |
| Static IR drop | 3% per rail | 0.136% | closed |
| Standard cells | 62,000 bound | 55,606 after synthesis, 73,843 placed | closed |
| Power, workload | recorded | 35.09 mW | recorded |
| Project's own checks | pass | scan shift, four-state on the final netlist, floorplan, fold budget, post-synthesis slack pass; clock skew at the port registers fails | open (clock skew) |
| sky130 reference, function and logic | pass | pass | closed |
| Hand-off views | built and checked | 32 of 32 items pass; fast models are estimates (SRAM views at -55 C with the cells at -40 C) | closed |

Closed at release 1.0: hold in both modes, routing, antennas, DRC, LVS,
IR drop, equivalence and the RTL comparison, the gate-level bench, scan,
four-state, the floorplan check, the record and the hand-off views. Open:
setup, the clock-pin slew and port register skew (sign-off and own
check), and one read-data pin's load. Main has moved on since: the stages
read the constraints after the parasitics and the clock tree stage of
commit a8bc90c is new (runs r35 and r38); neither is in the release.

## What is closed and what is open

Closed: the specification, the reference model, the RTL with its bench
(all eleven runs pass on both kits, with every RTL assertion active), the
fold budget, coverage and mutants, the floorplan derived from the measured
areas with its review, scan stitching, tie sharing, the hand-off views and
their check (`make views` on run r32's final database: 32 checks pass),
and, as of run r39 on the current RTL after the ECO stage, routing,
antennas, fill, the GDS, DRC, LVS, IR drop, hold in both modes,
clock-domain crossings, equivalence of the final and synthesized
netlists, the gate-level bench, the RTL comparison and the four-state
check on the final netlist, and scan shift through every chain. Slew,
load and fanout passed in runs r32 and r38; in r39 and in release 1.0 one
SRAM read-data pin is a few tenths of a femtofarad over its limit.

Open first: the routed layout, ECO stage and sign-off of the mended RTL
(run r55 reached iteration 5 of detailed routing, section Status). The closed
items above are r39's, on the RTL before the mends.

Open, each in `signoff/pending` with its figure and cause: setup (-1.430
ns, run r39), clock-pin slew and the port registers' clock skew (sign-off
and the project's own check, run r39). Not on the pending list and open:
the read-data load of r39 (64.8 fF against 64 fF), which the ECO stage's
load margin addresses (run r41; its general form is not yet judged by
sign-off, runs r41b and r41c), and the ECO stage's loss of its whole
functional repair when its rerouting leaves a new violation on one net
(since commit 2b5b845 a violation that its input already had no longer
drops it). The record file of sign-off
figures is release 1.0's (run r34). Setup: the crossbar region of run r40
is in main's floorplan; its first routed run (r42) was stopped in detailed
routing at the east end of PE1's word B macro, and with the power grid
change for that place the route came down to 2 violations after
iteration 62 (run r46), stopped in its first antenna round. A clean run takes about 24
minutes to the global route stage, 3 h 20 min of detailed routing and two
hours of ECO rerouting at 12 threads (run r34); r46's detailed routing
took 4 h 48 min before its antenna rounds. Also open: the convergence
of the macro clock branch (advance 0.41 to 1.34 ns at slow in r23's tree,
0.48 to 1.04 ns with the change, against 0.7 ns). The records of runs r30
to r45 in `runs/` give the figures and next steps.

Seven mutants survive on the mended RTL (`signoff run --only mutants` on
39eab64): four of the 30 drawn over all modules and three of the 20 in
control logic, within both bars. For none of them have we found an input
sequence under which an output that the interface specification defines
changes in function mode, so no bench test catches them. The reasons in the
table are our reading of the RTL, not a proof, and the clock gate's mutant
would show in scan shift, which the bench does not run.

| Mutant | Why no specified output changes |
|---|---|
| `ccl_xbar.sv:118`, bit 28 of the constant zero that starts engine 3's shared response channel inverted | Bit 28 lies in the data word of a response. Engine 3's slots take only the tag, the root flag, the parent and data bits 23:10 from that channel, and the scans of passes 2 and 3 read the engine's own table, which answers on its own channel. |
| `ccl_sram_sp256x64.sv:21`, `A_REN` of PE3's word A macro held at 1 | The kit's model then also drives each written word onto `A_DOUT`. The pin-edge flops load only in the cycle after a read, and every value that is used from word A follows a read that enabled word A. |
| `ccl_clock_gate.sv:10`, test enable of the merge unit's clock gate inverted | In function mode the gate is always open. Its enable covers every state change that matters, and the extra edges only reload the registers of the idle read lanes, whose contents reach nothing but the address pins of disabled table macros. In scan shift the merge unit's flops would stop shifting whenever the enable is low. The RTL has no chains, and the shift simulation of the final netlist has not been run on a mutated netlist. |
| `ccl_sequencer.sv:429`, saturation of `STALL_CYCLES` removed | The counter would wrap instead of holding after 2^32 - 1 stalled cycles, which is 37 s of stall at 115 MHz and hours of simulation. |
| `ccl_pe.sv:360`, PE2's `hold_valid` without reset | While `rst_n` is asserted the queue count and the in-line merge flag are held at 0, so the held merge is pushed and the flag cleared on the first `clk` edge. A reset of the specified minimum length gives at least eleven edges. |
| `ccl_row_writer.sv:40`, PE2's row-buffer member bits without reset | They load only on PE cycles, so they keep their old values through a reset. The first PE cycles after a core reset are on line 0 of a frame, where no upper label exists and no run adopts one, and eight PE cycles shift every old bit out. |
| `ccl_table.sv:117`, PE0's table clock enable held on | The extra edges come only while the table is idle, and then only the queue head changes. It follows the crossbar's idle request, which reaches the macros' address pins while both macros are disabled. |

Each mutant was applied by hand to a copy of the RTL outside the tree, and
the eleven bench runs were repeated with a signature of every top-level
output in every `clk` and `apb_clk` cycle, valid or not. From an all-zero,
an all-one and a random start state, all 231 signatures equal the unmutated
design's, while probes of the mutated signals show that each mutant except
the saturation changed its own signal in those runs. The same signature
did change in two runs when `STALL_CYCLES` was made to saturate at 5, and
the bench still passed, because it checked only that the count rose in the
frame where a queue first held more than 10 merges. Bench run queue_depth
now also fails when offered beats are held back in a frame and
`STALL_CYCLES` does not rise, and it fails on that counter.

### Size

The requirements estimate about 31,000 standard-cell instances, and the plan
estimated about 29,000 after synthesis. The frozen RTL synthesized to 47,155
cells without ABC's buffers (50,202 with them, run r07), and with the fold's
gather added since, to 55,615 (with buffers). The estimate was corrected at
the RTL freeze: the specification's Sizes table gives the measured figures
per unit and the reason for each growth (the pipelined table service and the
fold engines, mostly), and `make unit-sizes` prints them. The locked `cells`
value of 62,000 is the bound of signoff's size check, set at twice the
estimate, and not the planned size. Nothing is padded and no function is
cut.

### sky130 reference

The sky130 reference is a synthesized netlist only. `make signoff` judges
its `function` and `logic` groups (design, bench, coverage, mutants,
gate-level simulation, size, equivalence, RTL comparison, structure,
crossings) with `signoff run --only function,logic`, so its verdict is
SIGNOFF PARTIAL, and `make sky130` reports its post-synthesis slack. The
`layout`, `decks` and `timing` groups are not judged, because they need a
placed, routed and extracted layout, which the reference never gets, and
the `project` group's record has no sky130 row. Its slack is an estimate,
because the sky130 SRAMs have typical-only models.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy, tcllib and GNU make, with the IHP
SG13G2 and sky130 PDKs in `$PDK_ROOT` and the OpenROAD flow platforms in
`$FLOW_HOME`. The GDS is streamed with the flow's `util/def2stream.py` and
`util/generate_klayout_tech.py`, read where they lie. The kits' files are
read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, signoff lock, design, bench, mutants and coverage at the IHP level and lock, design and bench at sky130, the flow through global placement with its checks, `signoff --early` at both levels, the four-state reset check, the bench with its assertions on, the fold budget test, the test of the ECO stage's reading of router violation reports, the reset race test, and sign-off's faults check (each mended RTL fault planted back must fail its test) |
| `make signoff` | the IHP level from synthesis to GDS, the post-synthesis slack, `signoff run` at the IHP level and on the sky130 reference's function and logic, the project's own checks of the final layout (scan shift, four-state on the final netlist, clock skew at the port registers, floorplan, regions, chains and TopMetal2) and the fold budget test |
| `make release` | `signoff run signoff/ccl.toml --release` on the database that `make signoff` left, after a `make signoff SIGNOFF_FLAGS=--record` has written `runs/signoff.csv` (signoff takes the two flags only in runs of their own) |
| `make views` | the hand-off views from the final database into `build/ccl/views/` (GDS, LEF, Liberty per corner and mode, netlists, SPEF per corner, SDC per mode), with their check |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `cleanup`, `eco`, `gds` | IHP stages, each saved as a database under `build/ccl/`; a stage is redone only when the content of its inputs changes; `route` is detailed routing in three stages, `detail_route` (to iteration 8), then `route_more` and `route_end` (each iterations 0 to 13 of a new `detailed_route` on the last stage's wires); the cleanup stage routes the nets near any violation left once more |
| `make sky130` | the sky130 reference netlist, its unplaced database and its post-synthesis timing |
| `make synth-timing`, `make unit-sizes` | the IHP netlist's post-synthesis slack, and its cells and area per unit |
| `make power-sources` | regenerates `signoff/ccl_power.toml`, the IR drop feed points, from the power grid |

`build/` holds every result and is rebuilt by make from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | kit-neutral RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the memory and clock-gate wrappers |
| `tb/` | top-level testbench |
| `model/` | reference model and its self-test |
| `tests/` | generated bench cases, the floorplan and region, scan, four-state, clock-skew, assertion, fold budget, reset race and view checks, the test of the ECO stage's violation reading, and the planted faults (`tests/faults/`, each patch a deliberate test bug) |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, ECO, finishing and view scripts, and the fitted wire values |
| `signoff/` | sign-off configurations, locked limits, IR feed points and the open items |
| `doc/` | specification (`plan.rst`), interface, design review, port note, integration notes |
| `runs/` | run table and run records |
