#!/bin/bash
# Build the top-level testbench with Verilator and run chosen runs
#
# Usage: tests/run_bench.sh [-j JOBS] [-o FOLDER] [RUN ...]
# A RUN is a test name such as workload or reset_core; with none, every run
# listed in designs/machias_bf.json is played. Run from the project's root.
# The build and logs go to build/bench unless -o names another folder.

set -u
cd "$(dirname "$0")/.."

jobs=4
out=build/bench
while [ "${1:-}" = "-j" ] || [ "${1:-}" = "-o" ]; do
  case "$1" in
    -j) jobs=$2 ;;
    -o) out=$2 ;;
  esac
  shift 2
done
mkdir -p "$out"

# Read the file list and the runs from the design's JSON
python3 - "$out" <<'PYTHON'
import json, sys
design = json.load(open("designs/machias_bf.json"))
out = sys.argv[1]
bench = design["bench"]["files"]
packages = [name for name in bench if name.endswith("_pkg.sv")]
files = packages + ["tb/sram_fault_model.sv", "tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv", "tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv"]
files += design["files"] + [name for name in bench if name not in packages]
open(f"{out}/files.txt", "w").write("\n".join(files) + "\n")
open(f"{out}/runs.txt", "w").write("\n".join(design["bench"]["plusargs"]) + "\n")
PYTHON

# Write a model of the kit's clock gate, which the RTL instantiates
cat > "$out/kit_cells.sv" <<'VERILOG'
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
VERILOG

# Build once
echo "building the bench in $out"
start=$(date +%s.%N)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL --x-initial unique --x-assign unique \
  -j "$jobs" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$out/obj" --top-module machias_bf_tb -o bench \
  "$out/kit_cells.sv" $(cat "$out/files.txt") > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error" "$out/build.log"
  echo "0 passed, 1 failed (the bench does not build, see $out/build.log)"
  exit 1
fi
echo "built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Pick the runs
selected=()
while read -r line; do
  [ -z "$line" ] && continue
  name=$(echo "$line" | sed -n 's/.*+test=\([A-Za-z_0-9]*\).*/\1/p')
  if [ $# -eq 0 ]; then
    selected+=("$line")
  else
    for wanted in "$@"; do
      [ "$wanted" = "$name" ] && selected+=("$line")
    done
  fi
done < "$out/runs.txt"

# Play them, at most $jobs at once
play() {
  local line=$1
  local name
  name=$(echo "$line" | sed 's/+//g; s/ /,/g')
  local log="$out/run.$name.log"
  local begin
  begin=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$out/obj/bench" +verilator+seed+1 $line +period_ns=8.333 > "$log" 2>&1
  local seconds
  seconds=$(echo "$(date +%s.%N) - $begin" | bc)
  if [ "$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error" "$log"; then
    printf "PASS %-40s %6.1f s\n" "$name" "$seconds"
  else
    printf "FAIL %-40s %6.1f s  %s\n" "$name" "$seconds" "$(grep -m 1 "ERROR\|%Error" "$log")"
  fi
}

start=$(date +%s.%N)
results=$(
  for line in "${selected[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.2; done
    play "$line" &
  done
  wait
)
echo "$results"
echo "wall time $(echo "$(date +%s.%N) - $start" | bc) s"
passed=$(echo "$results" | grep -c '^PASS')
failed=$(echo "$results" | grep -c '^FAIL')
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
