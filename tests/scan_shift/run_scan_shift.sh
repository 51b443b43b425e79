#!/bin/bash
# Scan shift simulation of one level
#
# Usage: tests/scan_shift/run_scan_shift.sh LEVEL NETLIST [PARTITION_NETLIST ...]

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
for tool in yosys verilator python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

out=build/verify/scan_shift/$level
rm -rf "$out"
mkdir -p "$out"

# Model the cells from the kit's Liberty and the SRAMs as empty boxes
echo "scan_shift: writing cell models from the kit's Liberty"
sram=$kit/sg13g2_sram/lib
TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v; design -reset; read_liberty -lib $sram/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib $sram/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib; write_verilog -noattr -blackboxes $out/macros.v" > /dev/null 2>&1
[ -s "$out/cells.v" ] && [ -s "$out/macros.v" ] || fail "yosys could not write the cell models (see $out/cells.log)"

# Write the bench and its stimulus
python3 tests/scan_shift/scan_bench.py bench --design "$design" --out "$out" "${netlists[@]}" || fail "no bench written"

# Build with Verilator
echo "scan_shift: building with Verilator"
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTIDRIVEN \
  -Wno-COMBDLY -Wno-LATCH --x-initial unique -j 3 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --Mdir "$out/obj" --top-module scan_shift_tb -o bench \
  "$out/cells.v" tests/scan_shift/clock_gates.v "$out/macros.v" "${netlists[@]}" "$out/scan_shift_tb.sv" > "$out/build.log" 2>&1
status=$?
grep -m 5 "%Error" "$out/build.log"
[ $status -eq 0 ] && [ -x "$out/obj/bench" ] || fail "Verilator could not build the bench (see $out/build.log)"
echo "scan_shift: built in $(( $(date +%s) - start )) s"

# Shift from a random start state
start=$(date +%s)
timeout 1800 "$out/obj/bench" +verilator+rand+reset+2 +verilator+seed+7 > "$out/run.log" 2>&1
status=$?
grep "^scan_shift:" "$out/run.log"
echo "scan_shift: ran in $(( $(date +%s) - start )) s"
[ $status -eq 0 ] || fail "the simulation ended with status $status (see $out/run.log)"
grep -q "^scan_shift: shifted" "$out/run.log" || fail "the simulation stopped before the end (see $out/run.log)"

# Measure every chain
python3 tests/scan_shift/scan_bench.py judge --out "$out"
