#!/bin/bash
# Flat timing on a top netlist without u_group2
#
# Usage: tests/cases/flat_missing_instance/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_missing_instance
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "flat_missing_instance: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Drop the u_group2 instance from the top netlist
echo "flat_missing_instance: removing u_group2 from $1"
awk '/^ *channel_group u_group2 /{skip=1} !skip{print} skip&&/\);/{skip=0}' "$1" > "$out/machias_bf.v"
grep -q "u_group2 " "$out/machias_bf.v" && fail "u_group2 is still in the netlist"

# Expect the check to fail on the missing instance
scripts/flat_timing.sh --top "$out/machias_bf.v" --group "$2" --top-spef "$3" --group-spef "$4" \
  --estimate --ideal-clocks --corners slow_1p08V_125C --modes func --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^FAIL" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL instance u_group2 is missing" "$out/run.log"; then
  fail "flat timing did not fail on the missing instance"
fi
echo "flat_missing_instance: flat timing failed on the missing instance, as it must"
echo "flat_missing_instance: PASS"
