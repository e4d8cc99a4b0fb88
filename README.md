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

![Placed block, run r11](runs/r11_place.png)

*Placement of run r11: the eight table macros in four rows, each PE with its
table controller in a region along its own row's pin edge, the row buffer in
the middle stack, the merge unit in the east column.*

## Status

The block is **not signed off**. FIGURES_PARAGRAPH

The outline is frozen with the RTL: die 2,254.56 x 1,504.44 um (3.392 mm2,
aspect 1.499), sized at 56% starting utilization from the frozen RTL's
synthesis in run r07. Three RTL changes have been made since, each for a
failing check (see below), and no layout has yet been built from them.

TARGETS_TABLE

## What is closed and what is open

CLOSED_OPEN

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
| `make signoff` | the IHP level from synthesis through the ECO stage to GDS, the post-synthesis slack, `signoff run` at the IHP level and on the sky130 reference's function and logic, the project's own checks of the final layout (scan shift, four-state on the final netlist, clock skew at the port registers, floorplan, regions, chains and TopMetal2) and the fold budget test |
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
