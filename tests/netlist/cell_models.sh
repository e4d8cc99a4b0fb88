#!/bin/bash
# Functional cell and macro models from the kit's Liberty, for zero-delay netlist simulation
set -euo pipefail

output=${1:?usage: cell_models.sh OUTPUT_DIR}
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$output"

# Flops come out as always blocks with nonblocking assignments, so data never
# overtakes a clock edge that passes through tree buffers in the same time step.
yosys -q -l "$output/cells.log" -p "
  read_liberty -ignore_miss_func $LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  write_verilog -noattr $output/sg13g2_cells.v
"

# Macros as empty shells, for simulations that never read them
yosys -q -l "$output/macros.log" -p "
  read_liberty -lib $LIBS/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $LIBS/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  write_verilog -noattr -blackboxes $output/sram_shells.v
"
