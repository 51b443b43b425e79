#!/bin/bash
# Flat timing with the port budgets measured on every register
#
# Usage: tests/cases/flat_port_reference/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_port_reference
rm -rf "$out"
mkdir -p "$out/sdc"

fail() {
  echo "flat_port_reference: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Move the clock helper's register search out of its namespace, so that the
# flat run can no longer leave the partitions' registers out of the mean
echo "flat_port_reference: moving the register search of at_mean_arrival"
sed '/^source \/opt\/signoff\/sdc.tcl$/a\
namespace eval ::moved { namespace path ::clock_arrival }\
rename ::clock_arrival::latencies ::moved::latencies\
proc ::clock_arrival::latencies {{skip {}}} { ::moved::latencies $skip }' \
  sdc/machias_bf_func.sdc > "$out/sdc/machias_bf_func.sdc"
grep -q "::moved::latencies" "$out/sdc/machias_bf_func.sdc" || fail "the helper was not changed"

# Expect the check to fail on the port budgets' reference
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$4" --sdc-dir "$out/sdc" \
  --corners slow_1p08V_125C --modes func --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^PORTS\|^FAIL" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL the port budgets were measured with the partitions' registers in" "$out/run.log"; then
  fail "flat timing did not fail on the port budgets' reference"
fi
echo "flat_port_reference: flat timing failed on the port budgets' reference, as it must"
echo "flat_port_reference: PASS"
