#!/bin/bash
# End of frame against its budget on the four_roots and records cases, on the RTL
set -uo pipefail

cd "$(dirname "$0")/../.."
CASE=${FOLD_CASE:-four_roots}
OUT=${FOLD_BUDGET_OUT:-build/fold_budget}
THREADS=${NUM_THREADS:-4}
RUN_SECONDS=${FOLD_BUDGET_RUN_SECONDS:-300}
BUDGET=6144
PDK_ROOT=${PDK_ROOT:-/opt/pdk}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

fail() {
  echo "FAIL $*"
  echo "fold budget: could not run"
  exit 1
}

for name in "$CASE" records; do
  for file in "tests/cases/$name.cfg" "tests/cases/$name.in" "tests/cases/$name.out"; do
    [ -f "$file" ] || fail "no case file $file"
  done
done
rm -rf "$OUT"
mkdir -p "$OUT"

# Sources and clock period from the design description
python3 - design.json "$OUT" <<'EOF' || fail "cannot read design.json"
import json
import sys

with open(sys.argv[1]) as handle:
    design = json.load(handle)
with open(f"{sys.argv[2]}/sources.txt", "w") as handle:
    handle.write("\n".join(design["files"] + design["bench"]["files"]) + "\n")
with open(f"{sys.argv[2]}/setting.txt", "w") as handle:
    handle.write(f"{design['bench']['top']} {design['clocks'][0]['period_ns']}\n")
EOF
mapfile -t sources < "$OUT/sources.txt"
read -r top period < "$OUT/setting.txt"

# Build
# The kit's SRAM models are functional with FUNCTIONAL defined, and the clock
# gate takes the project's latch model, as in the assertion runs.
models=("$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
        "$SRAM/RM_IHPSG13_1P_256x64_c2_bm_bist.v" "$SRAM/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
        tests/netlist/sg13g2_slgcp_1.v)
verilator --binary --timing --assert -j "$THREADS" -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --timescale 1ns/1ps --top-module "$top" -Mdir "$OUT/obj" -o bench "${models[@]}" "${sources[@]}" \
  > "$OUT/build.log" 2>&1 || {
  grep -m 20 '%Error' "$OUT/build.log"
  fail "Verilator build (see $OUT/build.log)"
}

# Run
# The whole test holds m_axis_tready high and measures the cycles from the
# last accepted pixel beat to each frame's summary record.
log=$OUT/run.log
timeout "$RUN_SECONDS" "$OUT/obj/bench" +verilator+quiet +test=whole "+case=$CASE" "+period_ns=$period" > "$log" 2>&1
status=$?
cycles=$(awk '$1 == "FIGURE" && $2 == "fold_cycles" { print $3 }' "$log")
grep -E '^FIGURE fold_cycles|ERROR' "$log"

if [ -z "$cycles" ]; then
  echo "FAIL no fold_cycles figure (exit status $status, see $log)"
  exit 1
fi
if [ "$cycles" -gt "$BUDGET" ]; then
  echo "FAIL fold budget: $CASE folds in $cycles cycles, over $BUDGET"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "FAIL bench run on $CASE (exit status $status, see $log)"
  exit 1
fi
echo "PASS fold budget: $CASE folds in $cycles cycles, budget $BUDGET"

# Frames with many records
# The records test prints the end of frame of each of its frames, and fails
# the run itself over the budget; the figures are checked here as well.
log=$OUT/records.log
timeout "$RUN_SECONDS" "$OUT/obj/bench" +verilator+quiet +test=records "+period_ns=$period" > "$log" 2>&1
status=$?
grep -E '^FIGURE end_of_frame_cycles|ERROR' "$log"
frames=$(grep -c '^FIGURE end_of_frame_cycles' "$log")
worst=$(awk '$1 == "FIGURE" && $2 ~ /^end_of_frame_cycles/ && $3 > worst { worst = $3 } END { print worst + 0 }' "$log")
expected=$(grep -c '^# frame ' tests/cases/records.out)

if [ "$frames" -ne "$expected" ]; then
  echo "FAIL records: $frames end-of-frame figures for $expected frames (exit status $status, see $log)"
  exit 1
fi
if [ "$worst" -gt "$BUDGET" ]; then
  echo "FAIL fold budget: a records frame ends in $worst cycles, over $BUDGET"
  exit 1
fi
if [ "$status" -ne 0 ] || [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
  echo "FAIL bench run on records (exit status $status, see $log)"
  exit 1
fi
echo "PASS fold budget: records frames end within $worst cycles, budget $BUDGET"
