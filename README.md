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

![Routed block, run r07](runs/r07_final.png)

*Routed layout of run r07: the eight table macros in four rows, the row
buffer in the middle band, the merge unit in the east column.*

## Status

The RTL is **frozen** (see the plan, section RTL freeze), and the outline
with it: die 2,254.56 x 1,504.44 um (3.392 mm2, aspect 1.499), sized at 56%
starting utilization from the frozen RTL's synthesis in run r07.

Figures are from run r07: `make signoff` on a clean checkout of commit
bc2712b (flow and RTL), at 8 threads. The block is **not signed off**: the
full `signoff run` of run r07 fails on setup and hold, slew and load, clock
slew, and the comparison of the final netlist with the RTL, and the control
mutants stay one short of their bar. A bench test of the status copy's
timing has since brought the control mutants to their bar. Every miss is
listed in `signoff/pending` with its figure and cause. A first timing ECO on
the routed database of r07 (run r08, `flow/ccl/eco.tcl`, not yet a stage of
make) brought the flow's own setup figure from -2.47 to -0.63 ns by sizing,
but stopped in detailed routing, so no routed result or sign-off came of it.

| Target | Required | Measured (run r07) | State |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func | 115 MHz (8.695 ns), 0.26 ns uncertainty, 5% derate | WNS -3.196 ns, 1,765 of 18,843 endpoints, all worst paths in PE1 | open |
| Hold at slow, typical and fast, func and shift | met, 0.05 ns uncertainty | WNS -0.226 ns at fast, 309 endpoints, scan data pins in PE1 | open |
| Slew, load, fanout | Liberty and SDC limits | 104 slew and 45 load misses at slow on long table and crossbar wires; fanout met | open |
| Clock-pin slew at typical | 150 ps | 545 ps on 8 of 8,833 pins (one PE1 leaf) | open |
| Port registers near the mean clock arrival | 2% of the period or 300 ps | met (`signoff clocks`); own script: spread 0.21 to 0.26 ns on clk, 0.06 ns on apb_clk | closed |
| Static IR drop from the assumed TopMetal2 feed points | 3% per rail | 0.22% (2.7 mV) at 36.8 mW of workload power | closed |
| Routing, antennas, LVS | no violation | routing, antenna and LVS pass | closed |
| DRC (kit deck) | no violation | passes (`signoff drc`, density not checked by it) | closed |
| Layers | Metal1 to TopMetal1, nothing on TopMetal2 | no TopMetal2 shape (own check) | closed |
| Scan | 8 chains, 0 to 6 on clk, 7 on apb_clk | chains of 1,225 (x7) and 258, flush and shifted pattern pass on the final netlist | closed |
| No control output unknown after reset (four-state, Icarus) | RTL and final netlist | RTL passes; the final netlist shows `m_axis_tvalid` unknown after the first fold | open |
| Standard cells | about 31,000 | 50,202 after synthesis (47,155 without ABC buffers), 73,111 in the final netlist | open |
| Outline | 3:2, 56% starting utilization | 2,254.56 x 1,504.44 um (aspect 1.499), 55.9% | closed, frozen |
| Line rate (bench workload, `line_cycles`) | 640 cycles at most | 640.00 | closed |
| End of frame, one region of 1,020 labels | 6,144 cycles (plan) | 5,804 | closed |
| End of frame, four regions rooted in one table | 6,144 cycles (plan) | 7,365 in a trial case | open |
| Coverage | 90% of lines and branches | 99.4% lines, 99.3% branches | closed |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 13 of 20; 14 of 20 control after r07 with the status copy test (`signoff run --only mutants`) | closed |
| Final netlist against the RTL (`signoff rtl`) | proved or matched | 318 of 9,099 registers differ (registers removed or merged by synthesis) | open |
| sky130 reference | passes the bench; size and slack recorded | bench and gate-level simulation pass, 48,955 cells, post-synthesis WNS +3.405 ns at ss_100C_1v60 (estimate, typical-only SRAM models) | closed (SIGNOFF OPEN) |

## What is closed and what is open

Closed: the specification, the reference model, the frozen RTL with its
bench (all twelve runs pass on both kits, with every RTL assertion active),
scan stitching, the clock tree, routing with no overflow and no router
violation, antenna repair, fill, the GDS, LVS, IR drop, clock-domain
crossings, equivalence of the final and synthesized netlists, and the
gate-level bench on both netlists. `make signoff` rebuilds all of it from a
clean checkout.

Open, each listed in `signoff/pending` with its figure and cause: setup and
hold, slew and load, clock slew, the RTL comparison, the four-state
simulation of the final netlist, the cell count, the fold of several regions
rooted in one table, the record file of sign-off figures, and the locked
planned size of 62,000 cells, which is twice the requirements' figure. The
causes and next steps are in `runs/r07_first_full_pass.rst`.

The sky130 reference stops at synthesis. Its `signoff run` judges the RTL and
the netlist (design, bench, coverage, mutants, size, gate-level simulation
with the kit's SRAM models, equivalence, RTL comparison, structure and
crossings). It cannot judge placement, macros, power grid, routing,
antennas, power, IR drop, DRC, LVS or any timing check, because those need a
placed, routed and extracted layout, which the reference never gets; they
stand in `signoff/pending`, and `signoff --early` holds its constraints to the
limits instead. Its slack is the post-synthesis figure of `make sky130`, an
estimate because the sky130 SRAMs have typical-only models.

The block is flat, so flat timing across a hierarchy does not apply. The SDC
sets no `set_max_transition -clock_path`, so there is no own clock-path slew
check; `signoff clocks` judges clock-pin slew. The own checks of the final
layout run in `make signoff`: scan shift through every chain, four-state
simulation of the final netlist, clock skew and insertion delay at the port
registers, and the floorplan, chain and TopMetal2 check (which found no
TopMetal2 shape in the database or the GDS, so the kit's TM2.bR spacing holds
trivially). On r07 all pass but the four-state simulation.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 with NumPy and GNU make, with the IHP SG13G2 and
sky130 PDKs in `$PDK_ROOT` and the OpenROAD flow platforms in `$FLOW_HOME`.
The GDS is streamed with the flow's `util/def2stream.py` and
`util/generate_klayout_tech.py`, read where they lie. The kits' files are
read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, signoff lock, design, bench, mutants and coverage at the IHP level and lock, design and bench at sky130, the flow through global placement with its checks, `signoff --early` at both levels, the four-state reset check and the bench with its assertions on |
| `make signoff` | the IHP level from synthesis to GDS, `signoff run` at both levels, and the project's own checks of the final layout (scan shift, four-state on the final netlist, clock skew at the port registers, floorplan, chains and TopMetal2); takes about three hours at 8 threads |
| `make synth`, `floorplan`, `place`, `cts`, `global_route`, `route`, `gds` | IHP stages, each saved as a database under `build/ccl/`; a stage is redone only when the content of its inputs changes |
| `make sky130` | the sky130 reference netlist, its unplaced database and its post-synthesis timing |
| `make power-sources` | regenerates `signoff/ccl_power.toml`, the IR drop feed points, from the power grid |

`build/` holds every result and is rebuilt by make from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | kit-neutral RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the memory and clock-gate wrappers |
| `tb/` | top-level testbench |
| `model/` | reference model and its self-test |
| `tests/` | generated bench cases, the floorplan, scan, four-state, clock-skew and assertion checks |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid, placement, stitching, clock tree, routing and finishing scripts |
| `signoff/` | sign-off configurations, locked limits, IR feed points and the open items |
| `doc/` | specification (`plan.rst`), interface, design review, port note |
| `runs/` | run table and run records |
