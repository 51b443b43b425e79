#!/bin/bash
# Continuous integration checks

set -u
cd "$(dirname "$0")/.."

threads=${CI_THREADS:-12}
logs=build/ci/logs
cases=build/ci/cases
rm -rf "$logs" "$cases" build/ci/result
mkdir -p "$logs" "$cases"

group=build/flow/channel_group/results/ihp-sg13g2/channel_group/base
top=build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base
slow_libs="$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
unmatched='\[WARNING STA-[0-9]+\] .*(not found|no valid objects)'

names=()
verdicts=()
seconds=()

# Run one named step into its log, and record its verdict and time
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  current=$name
  local start
  start=$(date +%s)
  echo "ci: $name started, log $log"
  "$@" > "$log" 2>&1 < /dev/null
  local status=$?
  local took=$(( $(date +%s) - start ))
  local verdict=PASS
  [ $status -eq 0 ] || verdict=FAIL
  names+=("$name")
  verdicts+=("$verdict")
  seconds+=("$took")
  echo "ci: $name $verdict in $took s"
  if [ $verdict = FAIL ]; then
    grep -E "^(FAIL|OPEN)|\[ERROR|Error" "$log" | tail -n 30 | sed 's/^/    /' | grep . ||
      tail -n 10 "$log" | sed 's/^/    /'
  fi
}

# Judge a signoff run by its exit, its verdict line and its report
signoff_run() {
  local report=$1
  shift
  mkdir -p "$(dirname "$report")"
  signoff run "$@" -j "$threads" --out "$report" > "$report.out" 2>&1
  local status=$?
  cat "$report.out"
  local last
  last=$(tail -n 1 "$report.out")
  if [[ "$last" != "SIGNOFF PARTIAL"* && "$last" != "SIGNOFF OPEN"* ]]; then
    echo "FAIL signoff ended on '$last', not SIGNOFF PARTIAL or OPEN"
    status=1
  fi
  python3 - "$report/report.json" "$status" <<'PYTHON'
import json
import sys

path, status = sys.argv[1], int(sys.argv[2])
try:
    report = json.load(open(path))
except (OSError, ValueError) as error:
    print(f"FAIL no readable report {path}: {error}")
    sys.exit(1)
failed = 0
for name, check in report["checks"].items():
    if check["status"] not in ("pass", "n/a", "open"):
        failed += 1
    for item in check["items"]:
        if item["status"] == "fail":
            print(f"{check['status'].upper()} {name}:{item['name']}: {item['text']}")
print(f"ci: verdict {report['verdict']}, exit {status}, {failed} failed checks in {path}")
sys.exit(1 if status != 0 or report["verdict"] not in ("PARTIAL", "OPEN") or failed else 0)
PYTHON
}

# Fail on flow log lines where a constraint matched nothing
flow_constraint_names() {
  local folder=build/flow/$1/logs/ihp-sg13g2/$1/base
  local count
  count=$(ls "$folder"/*.log 2> /dev/null | wc -l)
  if [ "$count" -eq 0 ]; then
    echo "FAIL no flow logs in $folder"
    return 1
  fi
  if grep -E "$unmatched" "$folder"/*.log | sed 's/^/FAIL /' | grep .; then
    return 1
  fi
  echo "ci: no unmatched constraint names in $count flow logs of $1"
}

# Check a placed database under one mode's constraints
placed_check() {
  local database=$1
  local sdc=$2
  local log=$cases/placed_$(basename "$database" .odb)_$(basename "$(dirname "$sdc")")_$(basename "$sdc" .sdc).log
  CI_LIBS="$slow_libs" CI_DATABASE=$database CI_SDC=$sdc \
    openroad -no_init -no_splash -threads "$threads" -exit tests/ci_placed_checks.tcl > "$log" 2>&1
  local status=$?
  cat "$log"
  if grep -qE "$unmatched" "$log"; then
    echo "FAIL $sdc names objects that $database lacks"
    status=1
  fi
  return $status
}

# Check the placed partition in every mode
placed_partition() {
  local status=0
  for mode in func shift mbist; do
    echo "ci: placed partition, $mode mode"
    placed_check "$group/3_place.odb" "sdc/channel_group_$mode.sdc" || status=1
  done
  return $status
}

# Write a damaged copy of the placed partition
case_database() {
  echo "ci: $1 on $group/3_place.odb"
  CASE_INPUT=$group/3_place.odb CASE_OUTPUT=$2 openroad -no_init -no_splash -exit "$1" ||
    { echo "FAIL $1 could not write $2"; return 1; }
}

# Expect a check to fail on a bad input, for the stated reason
expect_failure() {
  local pattern=$1
  shift
  local log=$cases/$current.log
  "$@" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -ne 0 ] && grep -qE "$pattern" "$log"; then
    echo "ci: the check failed as it must: $(grep -m 1 -E "$pattern" "$log")"
    return 0
  fi
  echo "FAIL the check did not fail with /$pattern/ (exit $status)"
  return 1
}

# Damage the constraints or the placed partition in each way that CI must catch
bad_unmatched_constraint() {
  expect_failure "names objects that" \
    placed_check "$group/3_place.odb" tests/cases/ci_unmatched_constraint/constraints.sdc
}

bad_unconstrained_endpoint() {
  expect_failure "unconstrained endpoints" \
    placed_check "$group/3_place.odb" tests/cases/ci_unconstrained_endpoint/constraints.sdc
}

bad_illegal_macro() {
  case_database tests/cases/ci_illegal_macro/move_macro.tcl "$cases/illegal_macro.odb" &&
    expect_failure "FAIL macro .* overlaps" placed_check "$cases/illegal_macro.odb" sdc/channel_group_func.sdc
}

bad_unconnected_supply() {
  case_database tests/cases/ci_unconnected_supply/cut_supply.tcl "$cases/unconnected_supply.odb" &&
    expect_failure "FAIL supply pin .* is not on a POWER net" \
      placed_check "$cases/unconnected_supply.odb" sdc/channel_group_func.sdc
}

bad_floorplan_moved_pin() {
  case_database tests/cases/floorplan_moved_pin/move_pin.tcl "$cases/moved_pin.odb" &&
    CHECK_PLACED=$cases/moved_pin.odb expect_failure "FAIL sum_valid is on the east or west edge" \
      scripts/check_floorplan.sh channel_group
}

bad_floorplan_pin_order() {
  CASE_INPUT=doc/pins/channel_group.tsv CASE_OUTPUT=$cases/swapped_pins.tsv \
    openroad -no_init -no_splash -exit tests/cases/floorplan_pin_order/swap_pins.tcl &&
    CHECK_PINS=$cases/swapped_pins.tsv expect_failure "FAIL pin table has sum_valid at" \
      scripts/check_floorplan.sh channel_group
}

bad_floorplan_wrong_outline() {
  CHECK_CONFIG=tests/cases/floorplan_wrong_outline/config.mk expect_failure "FAIL the placed core .* differs from CORE_AREA" \
    scripts/check_floorplan.sh channel_group
}

bad_memory_path_buffer() {
  case_database tests/cases/memory_path_buffer/insert_buffer.tcl "$cases/memory_path_buffer.odb" &&
    STA_DATABASE=$cases/memory_path_buffer.odb expect_failure "FAIL u_mem0/u_macro/A_ADDR\[0\] is driven by case_address_buffer" \
      scripts/placed_sta.sh channel_group memory_paths.tcl
}

# Test the reference model
step model python3 model/test_model.py
step register_file tests/register_file/run_register_file.sh -o build/ci/register_file

# Sign off the function of both levels
step signoff_top_function signoff_run build/ci/signoff_top_function signoff/machias_bf.toml --only lock,design,bench,coverage,mutants
step signoff_group_function signoff_run build/ci/signoff_group_function signoff/channel_group.toml --only lock,design,bench,coverage,mutants

# Place the partition and hold it to its constraints, macros and supplies
step place_channel_group make place-channel_group
step flow_constraint_names flow_constraint_names channel_group
step placed_channel_group placed_partition
step bad_unmatched_constraint bad_unmatched_constraint
step bad_unconstrained_endpoint bad_unconstrained_endpoint
step bad_illegal_macro bad_illegal_macro
step bad_unconnected_supply bad_unconnected_supply

# Sign off the placed partition and the synthesized top early, the top with the placed partition's views
step early_group signoff_run build/ci/early_group signoff/channel_group.toml --early "$group/3_place.odb"
step synth_machias_bf make synth-machias_bf
step flow_constraint_names_top flow_constraint_names machias_bf
step early_top signoff_run build/ci/early_top signoff/machias_bf.toml --early "$top/1_2_yosys.v" \
  -D partition=build/flow/channel_group/abstract

# Check the floorplan, scan and memory path targets, then simulate resets and scan
step check_floorplan make check-floorplan
step memory_paths make memory-paths
step bad_floorplan_moved_pin bad_floorplan_moved_pin
step bad_floorplan_wrong_outline bad_floorplan_wrong_outline
step bad_floorplan_pin_order bad_floorplan_pin_order
step bad_memory_path_buffer bad_memory_path_buffer
step reset_x_rtl scripts/reset_x_check.sh
step bad_reset_x tests/cases/reset_x_bad/run.sh
step mbist_rtl scripts/mbist_check.sh -o build/ci/mbist rtl
step bad_mbist tests/cases/mbist_unreported_memory/run.sh
step scan_shift_channel_group scripts/scan_shift_check.sh channel_group "$group/3_place.odb"
step bad_scan_shift tests/cases/scan_shift_bad/run.sh

# Print the summary
passed=0
failed=0
echo
printf '%-28s %-6s %8s\n' step result seconds
for index in "${!names[@]}"; do
  printf '%-28s %-6s %8s\n' "${names[$index]}" "${verdicts[$index]}" "${seconds[$index]}"
  if [ "${verdicts[$index]}" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed" | tee build/ci/result
[ "$failed" -eq 0 ]
