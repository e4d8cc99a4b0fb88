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

![Placed block, run r05](runs/r05_place.png)

*Placed layout of run r05: the eight table macros in four rows, the row buffer
in the middle band, the merge unit in the east column, TopMetal1 supply
stripes in blue.*

## Status

Figures are from commit 44efe6c (RTL and bench) with the flow of commit d02d257.
The block is **not signed off**: it has been built through detailed placement
only. No clock tree, routing, GDS or full `signoff` run exists yet, so no
SIGNOFF PASS has been given at either level. The RTL is not frozen.

| Target | Required | Measured | Source |
|---|---|---|---|
| Core clock, setup at slow_1p08V_125C, func | 115 MHz (8.695 ns), 0.26 ns uncertainty, 5% derate; placed WNS no worse than -0.43 ns before the tree | -0.319 ns WNS, -1.674 ns TNS, ideal clocks | run r05 |
| Hold, slow and fast corners | met | not run | |
| Standard cells | about 31,000 | 46,642 after synthesis (49,739 with ABC buffers), 67,258 placed | run r05 (open) |
| Outline | 3:2, 56% starting utilization | 2,251.2 x 1,500.7 um (aspect 1.50), 56.0% | run r05 |
| Line rate (bench workload, `line_cycles`) | 640 cycles at most | 640.00 | bench, workload run |
| End of frame, one region of 1,020 labels | 6,144 cycles (plan) | 5,804 | bench, whole run |
| End of frame, four regions rooted in one table | 6,144 cycles (plan) | 7,365 in a trial case | listed open |
| Port budgets and constraints | locked limits | sdc, constrained, exceptions pass | `signoff --early` on the placed database |
| Mutants | 85% of 30, 70% of 20 control | 26 of 30, 13 of 20 | signoff mutants in the landing check (control open) |
| Static IR drop | 3% per rail | not run | |
| sky130 reference, bench | passes the top-level bench | 12 of 12 runs pass | signoff bench |
| sky130 reference, size and slack at 80 MHz, ss_100C_1v60 | recorded as estimates | 47,978 cells, WNS +1.608 ns (estimate: typical-only SRAM models) | `make sky130` in the landing check of 5800057 |

Closed: the specification and interface, the reference model, the whole RTL
at full size, the top-level bench (all twelve runs pass on both kits), the
constraints by mode, the flow through placement, and the placed timing target.

Open, each listed in `signoff/pending` with its figure: the cell count, the
fold of several regions rooted in one table, the control mutants, and the
locked planned size of 62,000 cells, which is twice the requirements' figure.
Scan chains are not stitched yet (flops are scan flops, `scan_out` is tied
low). The block is flat, so flat timing across a hierarchy does not apply.

## Tools

The project needs, on the PATH: `signoff` (the project's sign-off; only
SIGNOFF PASS signs off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 and GNU make, with the IHP SG13G2 and sky130 PDKs in
`$PDK_ROOT` and the OpenROAD flow platforms in `$FLOW_HOME`. The kits' files
are read where they lie.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model self-test, signoff lock, design, bench and mutants at both levels, the flow through global placement with its checks, `signoff --early` at both levels, and the four-state reset check |
| `make synth`, `make floorplan`, `make place` | IHP stages, each saved as a database under `build/ccl/` |
| `make sky130` | the sky130 reference netlist and its post-synthesis timing |
| `signoff run signoff/ccl.toml` | the full sign-off of the IHP block (needs a routed layout) |

`build/` holds every result and is rebuilt by make from committed files.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | kit-neutral RTL, one module per file; `rtl/ihp/` and `rtl/sky130/` hold the memory and clock-gate wrappers |
| `tb/` | top-level testbench |
| `model/` | reference model and its self-test |
| `tests/` | generated bench cases, the floorplan check and the four-state check |
| `constraints/` | SDC by mode |
| `flow/` | synthesis, scan, floorplan, power grid and placement scripts |
| `signoff/` | sign-off configurations, locked limits and the open items |
| `doc/` | specification (`plan.rst`), interface, design review |
| `runs/` | run table and run records |
