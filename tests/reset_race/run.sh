#!/bin/bash
# Reset race at the held buses of ccl_cdc, on a gate netlist with skew between the reset's loads
set -uo pipefail

cd "$(dirname "$0")/../.."
OUT=${RESET_RACE_OUT:-build/reset_race}
RUN_SECONDS=${RESET_RACE_RUN_SECONDS:-600}
SEED=${RESET_RACE_SEED:-1}

fail() {
  echo "FAIL $*"
  echo "reset race: could not run"
  exit 1
}

rm -rf "$OUT"
mkdir -p "$OUT"

# Clock periods from the design description
python3 - design.json > "$OUT/periods.txt" <<'EOF' || fail "cannot read the clock periods in design.json"
import json
import sys

with open(sys.argv[1]) as handle:
    clocks = {clock["port"]: clock["period_ns"] for clock in json.load(handle)["clocks"]}
print(clocks["clk"], clocks["apb_clk"])
EOF
read -r clk_period apb_period < "$OUT/periods.txt"

# Gate netlist of the crossings
# Yosys maps ccl_cdc to its own gate cells, so that every place where a reset
# enters a flop's clear pin or a gate is a connection of its own.
yosys -q -l "$OUT/synth.log" -p "
  read_slang --top ccl_cdc rtl/ccl_sync.sv rtl/ccl_cdc.sv
  synth -flatten -top ccl_cdc
  opt_clean -purge
  write_verilog -noexpr -noattr $OUT/ccl_cdc_gates.v
" || fail "Yosys (see $OUT/synth.log)"

python3 tests/reset_race/split_resets.py "$OUT/ccl_cdc_gates.v" "$OUT/ccl_cdc_split.v" "$OUT/branches.svh" \
  "$OUT/branches.txt" rst_n apb_rst_n || fail "cannot split the reset loads"

cells=$(yosys-config --datdir)/simcells.v
[ -f "$cells" ] || fail "no Yosys cell models $cells"
iverilog -g2012 -I "$OUT" -o "$OUT/reset_race.vvp" -s ccl_reset_race_tb "$cells" "$OUT/ccl_cdc_split.v" \
  tests/reset_race/ccl_reset_race_tb.sv > "$OUT/iverilog.log" 2>&1 || {
  head -20 "$OUT/iverilog.log"
  fail "Icarus build (see $OUT/iverilog.log)"
}

timeout "$RUN_SECONDS" vvp -n "$OUT/reset_race.vvp" "+clk_period_ns=$clk_period" "+apb_period_ns=$apb_period" \
  "+seed=$SEED" > "$OUT/run.log" 2>&1
status=$?
grep -E '^(FAIL|configuration crossing|status crossing|RESET RACE)' "$OUT/run.log"
if [ "$status" -ne 0 ]; then
  echo "FAIL simulation exit status $status (see $OUT/run.log)"
  exit 1
fi
# Icarus adds a line of its own after the bench's last one
if [ "$(grep -v 'finish called at' "$OUT/run.log" | tail -n 1)" != "RESET RACE PASS" ]; then
  echo "FAIL reset race (see $OUT/run.log)"
  exit 1
fi
