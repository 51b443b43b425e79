#!/bin/bash
# Flat timing across both levels

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
signoff_out=$root/build/signoff
top=$signoff_out/machias_bf/layout/final.v
group=$signoff_out/channel_group/layout/final.v
top_spef=$signoff_out/machias_bf/parasitics/CORNER.spef
group_spef=$signoff_out/channel_group/parasitics/CORNER.spef
out=$root/build/flat
sdc=
corners="slow_1p08V_125C fast_1p32V_m40C"
modes="func shift mbist"
estimate=0
ideal=0
report=

usage() {
  cat <<EOF
usage: $0 [--top FILE] [--group FILE] [--top-spef FILE] [--group-spef FILE]
          [--estimate] [--ideal-clocks] [--corners LIST] [--modes LIST] [--out DIR]
          [--sdc-dir DIR] [--report TCL]
FILE is a level's database (.odb) or final netlist (.v). CORNER in a SPEF path
stands for the corner's name. --estimate takes placement parasitics from the
databases in place of SPEF, or marks the SPEF given with a netlist as such an
estimate. The constraints are the top's hand-off SDCs written by make views,
DIR/machias_bf_MODE_CORNER.sdc (default build/views/machias_bf). With
--ideal-clocks they are the project's own DIR/machias_bf_MODE.sdc (default
sdc), since the hand-off figures carry the routed clock arrival. --report
names a script that reports on the linked design in place of the timing
reports.
EOF
  exit 2
}

# Read the options
while [ $# -gt 0 ]; do
  case $1 in
    --top) top=$2; shift 2 ;;
    --group) group=$2; shift 2 ;;
    --top-spef) top_spef=$2; shift 2 ;;
    --group-spef) group_spef=$2; shift 2 ;;
    --estimate) estimate=1; shift ;;
    --ideal-clocks) ideal=1; shift ;;
    --corners) corners=$2; shift 2 ;;
    --modes) modes=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --sdc-dir) sdc=$(realpath "$2"); shift 2 ;;
    --report) report=$(realpath "$2"); shift 2 ;;
    *) usage ;;
  esac
done

# Read the func SDC with its case analysis, as sign-off does
unset FLOW_SCAN_FREE ABSTRACT_VIEW

# Take the hand-off constraints, or the project's own with ideal clocks
if [ -z "$sdc" ]; then
  if [ $ideal = 1 ]; then
    sdc=$root/sdc
  else
    sdc=$root/build/views/machias_bf
  fi
fi
constraints() {
  if [ $ideal = 1 ]; then
    echo "$sdc/machias_bf_$1.sdc"
  else
    echo "$sdc/machias_bf_$1_$2.sdc"
  fi
}

platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
mkdir -p "$out"
out=$(cd "$out" && pwd)

# Check the inputs
missing=0
for file in "$top" "$group"; do
  if [ ! -s "$file" ]; then
    echo "FAIL missing level input $file"
    missing=1
  fi
done
for corner in $corners; do
  for mode in $modes; do
    file=$(constraints "$mode" "$corner")
    if [ ! -s "$file" ]; then
      echo "FAIL missing constraints $file (make views writes them)"
      missing=1
    fi
  done
done
if [ $missing = 1 ]; then
  echo "flat timing: FAIL, inputs missing"
  exit 1
fi

# Write a netlist, and with --estimate placement parasitics, from a database
export_level() {
  local level=$1 database=$2
  echo "flat_timing: writing the $level netlist from $database"
  exported="$exported $level"

  # Give each level only the views of its own cells. A Liberty cell without
  # a master in the database draws a warning, which would fail the run.
  local libs="$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
    $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
  if [ "$level" = machias_bf ]; then
    libs="$libs $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
      $root/build/flow/channel_group/abstract/channel_group_slow.lib"
  fi

  EXPORT_DATABASE=$database EXPORT_NETLIST=$out/$level.v EXPORT_SPEF=$out/${level}_estimate.spef \
    EXPORT_ESTIMATE=$estimate EXPORT_LIBS="$libs" EXPORT_RC=$platform/setRC.tcl \
    openroad -no_init -no_splash -exit /dev/stdin > "$out/${level}_export.log" 2>&1 <<'EOF' || {
# Load the level
foreach lib $::env(EXPORT_LIBS) {
  if {[file exists $lib]} { read_liberty $lib }
}
read_db $::env(EXPORT_DATABASE)
source $::env(EXPORT_RC)

# Write the netlist without physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] { incr signals [expr {[$pin getSigType] ni {POWER GROUND}}] }
    if {!$signals} { lappend physical [$master getName] }
  }
}
write_verilog -remove_cells $physical $::env(EXPORT_NETLIST)

# Estimate parasitics from placement
if {$::env(EXPORT_ESTIMATE)} {
  estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
}
EOF
    echo "FAIL cannot export $database, see $out/${level}_export.log"
    exit 1
  }
}

# Resolve each level to a netlist and its parasitics
exported=
top_netlist=$top
group_netlist=$group
case $top in
  *.odb)
    export_level machias_bf "$top"
    top_netlist=$out/machias_bf.v
    [ $estimate = 1 ] && top_spef=$out/machias_bf_estimate.spef ;;
esac
case $group in
  *.odb)
    export_level channel_group "$group"
    group_netlist=$out/channel_group.v
    [ $estimate = 1 ] && group_spef=$out/channel_group_estimate.spef ;;
esac
for corner in $corners; do
  for file in "${top_spef//CORNER/$corner}" "${group_spef//CORNER/$corner}"; do
    if [ ! -s "$file" ]; then
      echo "FAIL missing parasitics $file"
      echo "flat timing: FAIL, inputs missing"
      exit 1
    fi
  done
done

# Name the divider where a flat level has slashes in its names
prepare_spef() {
  local input=$1 copy=$2
  if head -c 2000000 "$input" | grep -q '^\*DIVIDER /' && \
     sed -n '/^\*D_NET/{p;q}' "$input" | grep -q '/'; then
    sed '0,/^\*DIVIDER \//s//*DIVIDER |/' "$input" > "$copy"
    echo "$copy"
  else
    echo "$input"
  fi
}

# Time each corner and mode in a session of its own, two at a time
status=0
pids=()
run_session() {
  local corner=$1 mode=$2
  local log=$out/flat_${mode}_${corner}.log
  local slow_fast=${corner%%_*}
  local sram_corner=slow_1p08V_125C
  [ "$slow_fast" = fast ] && sram_corner=fast_1p32V_m55C
  local top_file group_file
  top_file=${top_files[$corner]}
  group_file=${group_files[$corner]}
  echo "flat_timing: $mode at $corner, log $log"
  FLAT_LIBS="$platform/lib/sg13g2_stdcell_$corner.lib \
    $sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_$sram_corner.lib \
    $sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_$sram_corner.lib" \
  FLAT_TOP_NETLIST=$top_netlist FLAT_GROUP_NETLIST=$group_netlist \
  FLAT_TOP_SPEF=$top_file FLAT_GROUP_SPEF=$group_file \
  FLAT_SDC=$(constraints "$mode" "$corner") FLAT_BUDGETS=$root/sdc/machias_bf_$mode.sdc \
  FLAT_MODE=$mode FLAT_CORNER=$corner \
  FLAT_ESTIMATE=$estimate FLAT_IDEAL=$ideal FLAT_ROOT=$root FLAT_REPORT=$report \
    /usr/bin/time -f "flat_timing: $mode at $corner took %e s, %M KB" \
    sta -no_init -no_splash -exit "$root/scripts/flat_timing.tcl" > "$log" 2>&1
}
start=$(date +%s)
declare -A top_files group_files
for corner in $corners; do
  top_files[$corner]=$(prepare_spef "${top_spef//CORNER/$corner}" "$out/machias_bf_$corner.spef")
  group_files[$corner]=$(prepare_spef "${group_spef//CORNER/$corner}" "$out/channel_group_$corner.spef")
done
for corner in $corners; do
  for mode in $modes; do
    run_session "$corner" "$mode" &
    pids+=($!)
    if [ ${#pids[@]} -ge 2 ]; then
      wait "${pids[0]}" || status=1
      pids=("${pids[@]:1}")
    fi
  done
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done

# List the warnings that a session may print, each with its reason
expected_warnings=(
  '^Warning 1010: No common period was found between clocks clk_core and clk_fabric\.$'
)
warning_reasons=(
  "clk_core and clk_fabric are asynchronous, and every path between them is bounded by set_max_delay -ignore_clock_latency, which needs no common period"
)

# Fail on any other warning or error in a log
check_warnings() {
  local log=$1 label=$2 pattern index found unexpected
  local skip=()
  for pattern in "${expected_warnings[@]}"; do
    skip+=(-e "$pattern")
  done
  for index in "${!expected_warnings[@]}"; do
    found=$(grep -c -E "${expected_warnings[$index]}" "$log" || true)
    if [ "$found" -gt 0 ]; then
      echo "WARNING $label: $found x ${expected_warnings[$index]}, expected: ${warning_reasons[$index]}"
    fi
  done
  unexpected=$(grep -E '^(Warning|Error)|^\[(WARNING|ERROR)' "$log" | grep -v -E "${skip[@]}" || true)
  if [ -n "$unexpected" ]; then
    echo "FAIL $label: $(echo "$unexpected" | wc -l) unexpected warnings, see $log"
    echo "$unexpected" | sort | uniq -c | sort -rn | head -5
    return 1
  fi
}

# Summarize the sessions
echo
for level in $exported; do
  check_warnings "$out/${level}_export.log" "$level export" || status=1
done
for corner in $corners; do
  for mode in $modes; do
    log=$out/flat_${mode}_${corner}.log
    if ! grep -h '^\(DELAYS\|RESULT\|PORTS\|BOUNDARY\|CLOCK\|MACRO\|FAIL\|ESTIMATE\)' "$log"; then
      echo "FAIL $mode at $corner gave no result, see $log"
      status=1
    fi
    check_warnings "$log" "$mode $corner" || status=1
    grep -h 'took .* s,' "$log" || true
  done
done
title=$(basename "${report:-flat_timing}" .tcl)
echo "$title: $(( $(date +%s) - start )) s in all"
if [ $status = 0 ]; then
  echo "$title: PASS"
else
  echo "$title: FAIL"
fi
exit $status
