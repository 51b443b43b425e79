#!/bin/bash
# Full sign-off: every level to GDS, the signoff command at both levels and
# the project's own checks across them
#
# Usage: scripts/signoff_all.sh
#
# Runs each step whatever the steps before it gave, except where a step needs
# another's result, writes one line a step to build/signoff/summary.txt and
# ends non-zero if any step failed or could not run.

set -u
cd "$(dirname "$0")/.."

logs=build/signoff/logs
summary=build/signoff/summary.txt
mkdir -p "$logs"
: > "$summary"
group=build/flow/channel_group/results/ihp-sg13g2/channel_group/base
top=build/flow/machias_bf/results/ihp-sg13g2/machias_bf/eco
failed=0
declare -A verdict

step() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  echo "signoff_all: $name started, log $logs/$name.log"
  "$@" > "$logs/$name.log" 2>&1 < /dev/null
  local status=$?
  local result=PASS
  [ $status -eq 0 ] || { result=FAIL; failed=1; }
  verdict[$name]=$result
  local line
  line="$name $result in $(( $(date +%s) - start )) s: $(grep -E '^SIGNOFF|FAIL|PASS' "$logs/$name.log" | tail -n 1)"
  echo "$line" | tee -a "$summary"
  [ "$result" = PASS ]
}

# A step that needs an earlier one's result
needs() {
  local name=$1
  shift
  for other in "$@"; do
    if [ "${verdict[$other]:-}" != PASS ] && [ ! -s "${results_of[$other]:-/nonexistent}" ]; then
      echo "$name NOT RUN: needs $other" | tee -a "$summary"
      failed=1
      return 1
    fi
  done
}

declare -A results_of=(
  [flow_channel_group]=$group/6_final.odb
  [flow_machias_bf]=build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/6_final.odb
  [eco_machias_bf]=$top/6_final.odb
  [signoff_channel_group]=build/signoff/channel_group/layout/final.v
  [signoff_machias_bf]=build/signoff/machias_bf/layout/final.v
)

# Each level to GDS, then its sign-off run. The partition's run goes on
# 4 threads beside the top's flow on 8, and the top's run waits for it.
step flow_channel_group make views-channel_group
group_signoff=
if needs signoff_channel_group flow_channel_group; then
  step signoff_channel_group signoff run signoff/channel_group.toml -j 4 --record --out build/signoff/channel_group &
  group_signoff=$!
fi
needs flow_machias_bf flow_channel_group &&
  step flow_machias_bf make final-machias_bf
needs eco_machias_bf flow_machias_bf &&
  step eco_machias_bf make eco-machias_bf
if [ -n "$group_signoff" ]; then
  if wait "$group_signoff"; then
    verdict[signoff_channel_group]=PASS
  else
    verdict[signoff_channel_group]=FAIL
    failed=1
  fi
fi
# On 3 cores: at 4 and more, its main process (about 10 GB), the decks and
# the timing sessions together went past the machine's 48 GB
needs signoff_machias_bf eco_machias_bf &&
  step signoff_machias_bf signoff run signoff/machias_bf.toml -j 3 --record --out build/signoff/machias_bf

# Hand-off views of both levels, on sign-off's extractions. Flat timing and
# the port budget report read the top's hand-off SDCs.
needs views eco_machias_bf flow_channel_group && step views make views

# Project checks on the routed levels
needs flat_timing signoff_channel_group signoff_machias_bf views && step flat_timing scripts/flat_timing.sh
needs clock_report signoff_channel_group signoff_machias_bf views && step clock_report scripts/clock_report.sh

# Flat timing fails on each of its bad inputs
flat_inputs="build/signoff/machias_bf/layout/final.v build/signoff/channel_group/layout/final.v
  build/signoff/machias_bf/parasitics/slow_1p08V_125C.spef build/signoff/channel_group/parasitics/slow_1p08V_125C.spef"
for case in flat_missing_instance flat_missing_spef flat_negative_slack flat_unexpected_warning; do
  needs bad_$case signoff_channel_group signoff_machias_bf && step bad_$case tests/cases/$case/run.sh $flat_inputs
done
needs bad_flat_port_reference signoff_channel_group signoff_machias_bf views &&
  step bad_flat_port_reference tests/cases/flat_port_reference/run.sh $flat_inputs build/views/machias_bf
needs utilization flow_channel_group eco_machias_bf && step utilization make utilization
needs memory_paths_channel_group flow_channel_group &&
  step memory_paths_channel_group env STA_DATABASE=$group/6_final.odb STA_SPEF=$group/6_final.spef \
    scripts/placed_sta.sh channel_group memory_paths.tcl
needs memory_paths_machias_bf eco_machias_bf &&
  step memory_paths_machias_bf env STA_DATABASE=$top/6_final.odb STA_SPEF=$top/6_final.spef \
    scripts/placed_sta.sh machias_bf memory_paths.tcl
needs check_floorplan flow_channel_group eco_machias_bf &&
  step check_floorplan make check-floorplan CHECK_LEVELS="channel_group machias_bf"
step reset_x scripts/reset_x_check.sh
needs mbist eco_machias_bf flow_channel_group &&
  step mbist scripts/mbist_check.sh -j 2 rtl top partition both
needs scan_shift_channel_group flow_channel_group &&
  step scan_shift_channel_group scripts/scan_shift_check.sh channel_group $group/6_final.odb
needs scan_shift_machias_bf eco_machias_bf &&
  step scan_shift_machias_bf scripts/scan_shift_check.sh machias_bf $top/6_final.odb build/flow/channel_group/views/6_final.v
# The top check fails on a chain cut in a copy of the routed top netlist
needs bad_scan_shift_machias_bf eco_machias_bf &&
  step bad_scan_shift_machias_bf tests/cases/scan_shift_top_cut/run.sh $top/6_final.odb build/flow/channel_group/views/6_final.v

# Partition port budgets against the flat run's boundary arrivals
needs port_budgets signoff_channel_group signoff_machias_bf views && step port_budgets scripts/port_budget_report.sh
needs bad_port_budget_tight signoff_channel_group signoff_machias_bf views &&
  step bad_port_budget_tight tests/cases/port_budget_tight/run.sh

if [ $failed -eq 0 ]; then
  echo "signoff_all: every step passed" | tee -a "$summary"
else
  echo "signoff_all: some steps failed or did not run, see $summary" | tee -a "$summary"
fi
exit $failed
