#!/bin/bash
# Four-state simulation of ccl_top in Icarus with the kit's SRAM and standard-cell models.
set -euo pipefail

cd "$(dirname "$0")/../.."
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
LIBS=$PDK_ROOT/ihp-sg13g2/libs.ref
SRAM=$LIBS/sg13g2_sram/verilog
CELLS=$LIBS/sg13g2_stdcell/verilog
OUT=build/four_state
mkdir -p "$OUT"

# Icarus 13 cannot read all of the RTL's SystemVerilog, so Yosys elaborates it first, without
# optimization. Kit cells stay as instances and take the kit's own models below.
yosys -q -l "$OUT/elaborate.log" -p "
  read_liberty -lib $LIBS/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  read_liberty -lib $LIBS/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib
  read_liberty -lib $LIBS/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
  read_slang --top ccl_top rtl/ccl_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/ccl_pkg.sv$' | tr '\n' ' ') rtl/ihp/*.sv
  proc
  bwmuxmap
  opt_clean
  write_verilog -noattr $OUT/ccl_top_elaborated.v
"

iverilog -g2012 -o "$OUT/ccl_four_state.vvp" -s ccl_four_state_tb \
  "$OUT/ccl_top_elaborated.v" \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$CELLS/sg13g2_udp.v" \
  "$CELLS/sg13g2_stdcell.v" \
  tests/four_state/ccl_four_state_tb.sv 2> "$OUT/iverilog.log" || {
  grep -v 'ifnone' "$OUT/iverilog.log"
  exit 1
}

vvp -n "$OUT/ccl_four_state.vvp" | tee "$OUT/four_state.log"
grep -q '^FOUR-STATE PASS' "$OUT/four_state.log"
