# Baikal-CCL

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

The block is **not signed off**, and release 1.0 has not been made. The
last full sign-off is that of run r07 (`make signoff` on a clean checkout of
commit bc2712b, at 8 threads), and its misses are listed in
`signoff/pending` with their figures and causes. Since then the floorplan
has been derived again from the measured areas, the macros have their own
early clock branch, tie cells are shared, the flow's wire values follow the
extraction that sign-off uses, three RTL fixes answer failing checks, and
the ECO stage is part of make (`make eco`, between detailed routing and the
final database).

Runs r15 to r22 (records in `runs/`) took the current RTL through global
routing without overflow, but detailed routing did not converge in them.
Per-iteration violation reports (run r22, `runs/r23_violation_places.rst`)
showed where it stalled: in the east column at row T1's height, where every
vertical net between the middle band's east end and the north half crosses
(full on Metal2, Metal4 and TopMetal1 in global routing), and in Metal4 over
the macros, between their own supply stripes. With 65%, 20% and 10% reserves
on Metal2 to Metal4 and no Metal4 for global routing over the macros'
insides (now the flow's settings), the detailed routing of run r23 (r20's
clock tree, commit 795c7d0 with the settings of commit 76840a2) reached **0
violations after its 42nd iteration**, about 2.5 hours at 7 threads, the
first converged routing of the current RTL. Its three antenna rounds
routed again to 0 violations, and the stage saved the first routed database
of the current RTL (0 router and 0 antenna violations, 3 h 39 min in all).
On the flow's own extraction (the ECO stage's first pass and
`flow/ccl/routed_sta.tcl`, run by hand) it has setup -2.212 ns (TNS -803 ns)
at slow and hold -0.171 ns at slow and -0.184 ns at fast; after the global
route stage it had -2.465 ns (r20, with the old settings that did not route:
-1.092 ns). No ECO result, final database or sign-off has come
from the current RTL yet, and every sign-off figure below is still r07's. Four
attempts on the neck itself (cell padding, less capacity there, no rows
there, a region around it; runs r23b, r25, r27 and r28) failed at
placement, global placement or global routing and are not kept.

The outline is frozen with the RTL: die 2,254.56 x 1,504.44 um (3.392 mm2,
aspect 1.499), sized at 56% starting utilization from the frozen RTL's
synthesis in run r07. Three RTL changes have been made since, each for a
failing check, and they raise the first placement's utilization to 58.7%
inside the frozen outline. Run r23's routed database is the first layout
built from them.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func | 115 MHz (8.695 ns), 0.26 ns uncertainty, 5% derate | WNS -3.196 ns, 1,765 of 18,843 endpoints, all worst paths in PE1 | r07, signoff | open |
| Hold at slow and fast, func and shift | met, 0.05 ns uncertainty | WNS -0.226 ns at fast, 309 endpoints, scan data pins in PE1 | r07, signoff | open |
| Slew, load, fanout | Liberty and SDC limits | 104 slew and 45 load misses at slow on long table and crossbar wires; fanout met | r07, signoff | open |
| Clock-pin slew at typical | 150 ps | 545 ps on 8 of 8,833 pins (one PE1 leaf) | r07, signoff | open |
| Port registers near the mean clock arrival | 2% of the period or 300 ps | met; own script: spread 0.21 to 0.26 ns on clk, 0.06 ns on apb_clk | r07 | closed |
| Static IR drop from the assumed TopMetal2 feed points | 3% per rail | 0.22% (2.7 mV) at 36.8 mW of workload power | r07, signoff | closed |
| Routing, antennas, LVS, DRC (kit deck) | no violation | all pass (density not checked by the deck) | r07, signoff | closed |
| Routing of the new floorplan | no overflow, no router violation | global routing 0 overflow, 462 nets detouring over 300 um; detailed routing 0 violations after iteration 42, 0 after the antenna rounds; setup -2.212 ns and hold -0.184 ns on the flow's extraction | r23, commit 76840a2's settings | routed once; ECO and sign-off not yet run |
| Hold cells | 2,000 budget | 2,697 in r07's final netlist; 591 at the tree and 26 at global routing of the new floorplan | r07, r15 | open until routed |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape (own check) | r07 | closed |
| Scan | 8 chains, 0 to 6 on clk, 7 on apb_clk | chains of 1,225 (x7) and 258 pass shift on the final netlist | r07 | closed |
| No control output unknown after reset (four-state, Icarus) | RTL and final netlist | RTL and the synthesized netlist of the current RTL pass; no final netlist of it yet (r07's failed) | own check | open |
| Final netlist against the RTL (`signoff rtl`) | proved or matched | passes at both levels on the synthesized netlists of the current RTL; r07's final netlist differed in 318 of 9,099 registers | own runs, r07 | open until a final netlist |
| Standard cells | about 31,000 (estimate, corrected) | 55,615 after synthesis of the current RTL; 50,202 for r07's RTL, 73,111 in its final netlist | synthesis, r07 | estimate corrected |
| Tie cells | shared where the kit allows | 8,514 in r07; 1,664 after sharing within 40 um (r11), 1,807 of 9,260 with the current RTL (r12) | r07, r11, r12 | closed |
| Outline | 3:2, 56% starting utilization, frozen | 2,254.56 x 1,504.44 um (aspect 1.499); 55.9% at the freeze, 58.7% with the current RTL | r07, CI | frozen |
| PE regions | each PE between one pair of macro rows, about 70% routed | every PE in its region at placement; 50 to 52% of each region after scan | r12 | closed at placement |
| Line rate (bench workload, `line_cycles`) | 640 cycles at most | 640.00 | bench | closed |
| End of frame, one region of 1,020 labels | 6,144 cycles (plan) | 3,396 | bench | closed |
| End of frame, four regions rooted in one table | 6,144 cycles (plan) | 3,327 (7,365 before the gather) | fold budget test | closed |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | CI | closed |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30 and 16 of 20 control | CI run of commit 4a40af6 | closed |
| sky130 reference | passes the bench; size and slack recorded | bench, gate-level simulation, rtl and mutants pass; post-synthesis WNS +2.860 ns at ss_100C_1v60 (estimate, typical-only SRAM models) | own runs | closed (function and logic) |

## What is closed and what is open

Closed: the specification, the reference model, the RTL with its bench
(all twelve runs pass on both kits, with every RTL assertion active), the
fold budget, coverage and mutants, the RTL comparison and the four-state
check on the synthesized netlist, the floorplan derived from the measured
areas with its review, scan stitching, tie sharing, the hand-off views and
their check (`make views`, on the r07 database), and, as of run r07,
routing, antenna repair, fill, the GDS, DRC, LVS, IR drop, clock-domain
crossings, equivalence of the final and synthesized netlists and the
gate-level bench.

Open, each in `signoff/pending` with its figure and cause: setup and hold,
slew and load and clock slew (all from r07), the RTL comparison and the
four-state check on a final netlist of the current RTL, and the record file
of sign-off figures. Also open: the nets that detour around the macro rows
at global routing (296 in run r20, mostly the sequencer's outputs to the
PEs), the ECO stage, final database and sign-off on r23's routed database
(the first of the current RTL), and the convergence of the macro clock branch
(advance 0.48 to 1.13 ns at slow against 0.7 in r15). The ECO stage (`make eco`) has run in full only
in an earlier form, on r07's routes (run r16). Four control mutants survive,
in cases the bench does not reach: a held
border merge and a row-buffer member bit that are never reset (both cleared
by the first cycle after any reset), the summary load condition (the
sequencer stays in the fold until the previous summary has left), and a
table clock enable held on while the table is idle. The next steps are in
`runs/r23_violation_places.rst` and `runs/r16_eco_stage.rst`.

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
| `make ci` | the test command: model self-test, signoff lock, design, bench, mutants and coverage at the IHP level and lock, design and bench at sky130, the flow through global placement with its checks, `signoff --early` at both levels, the four-state reset check, the bench with its assertions on, and the fold budget test |
| `make signoff` | the IHP level from synthesis to GDS, the post-synthesis slack, `signoff run` at the IHP level and on the sky130 reference's function and logic, the project's own checks of the final layout (scan shift, four-state on the final netlist, clock skew at the port registers, floorplan, regions, chains and TopMetal2) and the fold budget test |
| `make views` | the hand-off views from the final database into `build/ccl/views/` (GDS, LEF, Liberty per corner and mode, netlists, SPEF per corner, SDC per mode), with their check |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `eco`, `gds` | IHP stages, each saved as a database under `build/ccl/`; a stage is redone only when the content of its inputs changes |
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
| `tests/` | generated bench cases, the floorplan and region, scan, four-state, clock-skew, assertion, fold budget and view checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing, ECO, finishing and view scripts, and the fitted wire values |
| `signoff/` | sign-off configurations, locked limits, IR feed points and the open items |
| `doc/` | specification (`plan.rst`), interface, design review, port note, integration notes |
| `runs/` | run table and run records |
