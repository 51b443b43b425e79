#!/bin/bash
# Clock report with no port budgets
#
# Usage: tests/cases/clock_port_unconstrained/run.sh [TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF]

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/clock_port_unconstrained
rm -rf "$out"
mkdir -p "$out/sdc"

fail() {
  echo "clock_port_unconstrained: FAIL $*"
  exit 1
}

# Drop every input and output delay from the functional constraints
echo "clock_port_unconstrained: removing the port delays from sdc/machias_bf_func.sdc"
grep -v -E '^ *set_(input|output)_delay' sdc/machias_bf_func.sdc > "$out/sdc/machias_bf_func.sdc"
if grep -q -E 'set_(input|output)_delay' "$out/sdc/machias_bf_func.sdc"; then
  fail "a port delay is left"
fi

# Expect the report to find no register on a port path, for either clock
inputs=()
[ $# -eq 4 ] && inputs=(--top "$1" --group "$2" --top-spef "$3" --group-spef "$4")
scripts/clock_report.sh "${inputs[@]}" --sdc-dir "$out/sdc" --corners slow_1p08V_125C --modes func \
  --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^FAIL" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q '^FAIL clk_core: no register on a port path' "$out/run.log" \
   || ! grep -q '^FAIL clk_fabric: no register on a port path' "$out/run.log"; then
  fail "the clock report did not fail without port registers"
fi
echo "clock_port_unconstrained: the clock report failed without port registers, as it must"
echo "clock_port_unconstrained: PASS"
