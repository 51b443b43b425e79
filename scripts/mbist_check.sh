#!/bin/bash
# MBIST check by memory

set -u
cd "$(dirname "$0")/.."

out=build/verify/mbist
jobs=2
replacements=()
while [ $# -gt 0 ]; do
  case "$1" in
    -o) out=$2; shift 2 ;;
    -j) jobs=$2; shift 2 ;;
    --replace) replacements+=("$2"); shift 2 ;;
    *) break ;;
  esac
done
views=("$@")
top_netlist=${TOP_NETLIST:-build/flow/machias_bf/results/ihp-sg13g2/machias_bf/eco/6_final.v}
partition_netlist=${PARTITION_NETLIST:-build/flow/channel_group/views/6_final.v}

fail() {
  echo "MBIST FAIL: $*"
  exit 1
}

[ ${#views[@]} -gt 0 ] || fail "usage: scripts/mbist_check.sh [-o FOLDER] [-j JOBS] [--replace FILE]... VIEW..., a VIEW being rtl, top, partition or both"
for view in "${views[@]}"; do
  case "$view" in
    rtl|top|partition|both) ;;
    *) fail "unknown view $view" ;;
  esac
done
for tool in verilator yosys python3 timeout; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done
for replacement in "${replacements[@]}"; do
  [ -f "$replacement" ] || fail "no file $replacement"
done
mkdir -p "$out"
out=$(realpath "$out")
started=$(date +%s)

# Plant one fault in every memory, after a clean run
# Each line gives the fault's instance, memory index, word, bit and stuck value.
# The words include both ends of each address range.
faults="u_group0.u_mem0 0 0 0 1
u_group0.u_mem1 1 97 13 0
u_group0.u_mem2 2 194 26 1
u_group0.u_mem3 3 291 39 0
u_group1.u_mem0 4 388 52 1
u_group1.u_mem1 5 485 63 0
u_group1.u_mem2 6 70 8 1
u_group1.u_mem3 7 167 21 0
u_group2.u_mem0 8 264 34 1
u_group2.u_mem1 9 300 17 1
u_group2.u_mem2 10 458 60 0
u_group2.u_mem3 11 43 3 1
u_group3.u_mem0 12 140 16 0
u_group3.u_mem1 13 237 29 1
u_group3.u_mem2 14 334 42 0
u_group3.u_mem3 15 511 55 1
u_compound.u_accumulator.u_bank0 16 1 1 0
u_compound.u_accumulator.u_bank1 17 510 62 1
u_sequencer.u_seed_mem 18 37 60 0
u_sequencer.u_seed_mem 18 63 0 1"
runs=("+test=mbist")
while read -r target index address bit value; do
  runs+=("+test=mbist_fault +fault=$target +fault_index=$index +fault_address=$address +fault_bit=$bit +fault_value=$value")
done <<< "$faults"

# Read the file lists from the design
mapfile -t design_files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/machias_bf.json'))['files']))") \
  || fail "cannot read designs/machias_bf.json"
mapfile -t bench_files < <(python3 -c "import json; print('\n'.join(json.load(open('designs/machias_bf.json'))['bench']['files']))") \
  || fail "cannot read the bench of designs/machias_bf.json"
package=tb/machias_bf_tb_pkg.sv
models=(tb/sram_fault_model.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_64x64_c2_bm_bist.sv)
for file in "${design_files[@]}" "${bench_files[@]}" "${models[@]}" tests/scan_shift/clock_gates.v; do
  [ -f "$file" ] || fail "no file $file"
done

# Write the cell models once, from the kit's Liberty
needs_cells=0
for view in "${views[@]}"; do
  [ "$view" = rtl ] || needs_cells=1
done
if [ $needs_cells = 1 ]; then
  liberty=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
  [ -s "$liberty" ] || fail "no Liberty file $liberty"
  echo "mbist: writing cell models from $(basename "$liberty")"
  TMPDIR=/tmp yosys -q -l "$out/cells.log" -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $out/cells.v" > /dev/null 2>&1
  [ -s "$out/cells.v" ] || fail "yosys could not write the cell models (see $out/cells.log)"
fi

# Copy a netlist with its macros named by dots. The bench plants a fault by
# a dotted instance path, and the flow writes a flattened macro as \u_mem1/u_macro.
copy_netlist() {
  local source=$1
  local target=$2
  local expected=$3
  [ -s "$source" ] || fail "netlist $source is missing or empty"
  python3 - "$source" "$target" "$expected" <<'PYTHON' || fail "could not copy $source"
import re, sys
source, target, expected = sys.argv[1], sys.argv[2], int(sys.argv[3])
text = open(source).read()
pattern = re.compile(r"^(\s*RM_IHPSG13_1P_\w+\s+)\\(\S+)", re.M)
names = []
def rename(match):
    name = match.group(2).replace("/", ".")
    names.append(name)
    return match.group(1) + "\\" + name
text = pattern.sub(rename, text)
if len(names) != expected:
    sys.exit(f"mbist: {source} holds {len(names)} memories, expected {expected}")
open(target, "w").write(text)
print(f"mbist: {len(names)} memories in {source}: {', '.join(names)}")
PYTHON
}

# Build and play one view
run_view() {
  local view=$1
  local folder=$out/$view
  rm -rf "$folder"
  mkdir -p "$folder"

  # Pick the sources, netlists in place of their RTL
  local skip=()
  local sources=()
  case "$view" in
    top) skip=(rtl/machias_bf.sv) ;;
    partition) skip=(rtl/channel_group.sv) ;;
    both) skip=(rtl/machias_bf.sv rtl/channel_group.sv) ;;
  esac
  if [ "$view" = top ] || [ "$view" = both ]; then
    copy_netlist "$top_netlist" "$folder/machias_bf.v" 3
    sources+=("$folder/machias_bf.v")
  fi
  if [ "$view" = partition ] || [ "$view" = both ]; then
    copy_netlist "$partition_netlist" "$folder/channel_group.v" 4
    sources+=("$folder/channel_group.v")
  fi
  local file
  for file in "${design_files[@]}"; do
    [[ " ${skip[*]} " == *" $file "* ]] && continue
    local replacement
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "mbist: $file replaced by $replacement"
        file=$replacement
      fi
    done
    sources+=("$file")
  done
  local cells=()
  [ "$view" = rtl ] || cells=("$out/cells.v")
  local tests=()
  for file in "${bench_files[@]}"; do
    [ "$file" = "$package" ] || tests+=("$file")
  done

  echo "mbist: building the $view view in $folder"
  local start
  start=$(date +%s)
  timeout 3600 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MULTIDRIVEN -Wno-COMBDLY -Wno-LATCH -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --output-split-cfuncs 1000 -j "$jobs" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" --Mdir "$folder/obj" --top-module machias_bf_tb -o bench \
    "$package" "${models[@]}" tests/scan_shift/clock_gates.v "${cells[@]}" "${sources[@]}" "${tests[@]}" \
    > "$folder/build.log" 2>&1
  local status=$?
  grep -m 5 "%Error" "$folder/build.log"
  if [ $status -ne 0 ] || [ ! -x "$folder/obj/bench" ]; then
    echo "mbist: the $view view does not build (status $status, see $folder/build.log)"
    return 1
  fi
  echo "mbist: $view built in $(( $(date +%s) - start )) s"

  # Play the runs, $jobs at a time, each from a random start
  local number=0
  local line
  for line in "${runs[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 0.5; done
    (
      local log=$folder/run.$(printf '%02d' $number).log
      local begin
      begin=$(date +%s.%N)
      echo "mbist_check: plusargs $line" > "$log"
      # shellcheck disable=SC2086
      timeout 1800 "$folder/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 $line +period_ns=8.333 >> "$log" 2>&1
      local code=$?
      printf 'mbist_check: exit %d after %.1f s\n' $code "$(echo "$(date +%s.%N) - $begin" | bc)" >> "$log"
      echo "mbist: $view run $number ended with status $code: $line"
    ) &
    number=$((number + 1))
  done
  wait
  echo "mbist: $view played ${#runs[@]} runs, $(( $(date +%s) - start )) s after its build started"
}

for view in "${views[@]}"; do
  run_view "$view" || echo "mbist: the $view view has no runs"
done

# Judge every memory in every view
echo "mbist: done in $(( $(date +%s) - started )) s"
python3 tests/mbist/judge_mbist.py "$out" "${views[@]}"
