#!/bin/bash
# Scan shift simulation of one level
#
# Usage: tests/scan_shift/run_scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST ...]
#
# SCAN_SHIFT_DIR sets the work folder, build/verify/scan_shift/LEVEL by default.

set -u
cd "$(dirname "$0")/../.."

level=${1:?level name, machias_bf or channel_group}
shift
netlists=("$@")

fail() {
  echo "SCAN_SHIFT FAIL $level: $*"
  exit 1
}

[ ${#netlists[@]} -gt 0 ] || fail "no netlist given"
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
done
design=designs/$level.json
[ -f "$design" ] || fail "no $design"
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
for tool in yosys verilator iverilog vvp python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
started=$(date +%s)

out=${SCAN_SHIFT_DIR:-build/verify/scan_shift/$level}
rm -rf "$out"
mkdir -p "$out"
out=$(realpath "$out")

# Model the cells from the kit's Liberty and the SRAMs as empty boxes
echo "scan_shift: writing cell models from the kit's Liberty"
sram=$kit/sg13g2_sram/lib
for file in $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; do
  [ -s "$file" ] || fail "no Liberty file $file"
done
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v; design -reset; read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/macros.v" > /dev/null 2>&1
[ -s "$out/cells.v" ] && [ -s "$out/macros.v" ] || fail "yosys could not write the cell models (see $out/cells.log)"
models=("$out/cells.v" tests/scan_shift/clock_gates.v "$out/macros.v")

# Trace the chains in the netlist and write the bench and its stimulus
python3 tests/scan_shift/scan_bench.py bench --design "$design" --out "$out" \
  --cells "${models[0]}" --cells "${models[1]}" --cells "${models[2]}" "${netlists[@]}" || fail "no bench written"
mapfile -t cleaned < "$out/netlists.txt"
four_state_cycles=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['four_state_cycles'])" "$out/bench.json") \
  || fail "no cycle count in $out/bench.json"

# Run the four-state bench with Icarus on one core while Verilator builds
# the two-state bench on three, so that the check never takes more than four
echo "scan_shift: running the four-state bench with Icarus for $four_state_cycles cycles"
(
  start=$(date +%s)
  iverilog -g2012 -o "$out/bench.vvp" -s scan_shift_tb "${models[@]}" "${cleaned[@]}" "$out/scan_shift_tb.sv" > "$out/icarus_build.log" 2>&1 \
    || { grep -m 5 -i "error" "$out/icarus_build.log"; echo "scan_shift: iverilog could not build the bench"; exit 1; }
  echo "scan_shift: Icarus built in $(( $(date +%s) - start )) s"
  start=$(date +%s)
  timeout 1800 vvp -n "$out/bench.vvp" +cycles=$four_state_cycles +out="$out/four_state.txt" > "$out/four_state.log" 2>&1
  status=$?
  echo "scan_shift: Icarus ran in $(( $(date +%s) - start )) s"
  [ $status -eq 0 ] || { echo "scan_shift: the four-state run ended with status $status"; exit 1; }
  grep -q "^scan_shift: shifted" "$out/four_state.log" || { echo "scan_shift: the four-state run stopped before the end"; exit 1; }
) > "$out/four_state_job.log" 2>&1 &
four_state_job=$!

# Stop the four-state run, by its process id, if the script ends early
stop_four_state() {
  if kill -0 $four_state_job 2> /dev/null; then
    pkill -P $four_state_job
    kill $four_state_job 2> /dev/null
  fi
}
trap stop_four_state EXIT

echo "scan_shift: building the two-state bench with Verilator"
start=$(date +%s)
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-COMBDLY -Wno-LATCH --x-initial unique -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" --top-module scan_shift_tb -o bench \
  "${models[@]}" "${cleaned[@]}" "$out/scan_shift_tb.sv" > "$out/build.log" 2>&1
status=$?
grep -m 5 "%Error" "$out/build.log"
if [ $status -ne 0 ] || [ ! -x "$out/obj/bench" ]; then
  fail "Verilator could not build the bench (status $status, see $out/build.log)"
fi
echo "scan_shift: Verilator built in $(( $(date +%s) - start )) s"

# Shift from a random start state
start=$(date +%s)
timeout 600 "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+7 +out="$out/two_state.txt" > "$out/two_state.log" 2>&1
status=$?
grep "^scan_shift:" "$out/two_state.log" | tail -1
echo "scan_shift: Verilator ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the two-state run ended with status $status (see $out/two_state.log)"
grep -q "^scan_shift: shifted" "$out/two_state.log" || fail "the two-state run stopped before the end (see $out/two_state.log)"

# Wait for the four-state run
wait $four_state_job
status=$?
cat "$out/four_state_job.log"
[ $status -eq 0 ] || fail "the four-state run failed (see $out/icarus_build.log and $out/four_state.log)"
echo "scan_shift: both runs done $(( $(date +%s) - started )) s after the start"

# Measure every chain
python3 tests/scan_shift/scan_bench.py judge --out "$out"
