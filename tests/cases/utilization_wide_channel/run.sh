#!/bin/bash
# Utilization report on a top with a 60 um partition channel
#
# Usage: tests/cases/utilization_wide_channel/run.sh [TOP_DATABASE]

set -u
cd "$(dirname "$0")/../../.."

source=${1:-build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/3_place.odb}
out=build/flat/cases/utilization_wide_channel
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "utilization_wide_channel: FAIL $*"
  exit 1
}

[ -s "$source" ] || fail "no database $source"

# Widen the channel between u_group2 and u_group3
CASE_INPUT=$source CASE_OUTPUT=$out/wide.odb openroad -no_init -no_splash -exit \
  tests/cases/utilization_wide_channel/move_partition.tcl > "$out/move.log" 2>&1 || fail "could not move u_group3"
tail -1 "$out/move.log"

# Expect the report to fail on that channel alone
UTILIZATION_TOP_LAYOUT=$out/wide.odb openroad -no_init -no_splash -exit scripts/utilization_report.tcl > "$out/run.log" 2>&1
status=$?
grep "CHANNEL" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL CHANNEL u_group2 u_group3 width 60.00 um" "$out/run.log"; then
  fail "the utilization report did not fail on the 60 um channel"
fi
echo "utilization_wide_channel: the report failed on the 60 um channel, as it must"
echo "utilization_wide_channel: PASS"
