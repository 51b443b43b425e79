#!/bin/bash
# Flat timing with the core clock tightened to 3 ns
#
# Usage: tests/cases/flat_negative_slack/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_negative_slack
rm -rf "$out"
mkdir -p "$out/sdc"

fail() {
  echo "flat_negative_slack: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Write a functional constraint with a 3 ns core clock
sed 's/^create_clock -name clk_core -period 8.333 /create_clock -name clk_core -period 3.0 /' \
  sdc/machias_bf_func.sdc > "$out/sdc/machias_bf_func.sdc"
grep -q "period 3.0 " "$out/sdc/machias_bf_func.sdc" || fail "the core clock was not changed"
echo "flat_negative_slack: core clock at 3 ns in $out/sdc/machias_bf_func.sdc"

# Expect the check to fail on the negative setup slack
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$4" --sdc-dir "$out/sdc" \
  --estimate --ideal-clocks --corners slow_1p08V_125C --modes func --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^RESULT\|^FAIL" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL func slow_1p08V_125C setup slack -" "$out/run.log"; then
  fail "flat timing did not fail on the negative setup slack"
fi
echo "flat_negative_slack: flat timing failed on the negative slack, as it must"
echo "flat_negative_slack: PASS"
