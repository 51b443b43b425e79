#!/bin/bash
# Port budget report with the receive budget cut to 1.0 ns
#
# Usage: tests/cases/port_budget_tight/run.sh [flat timing options]

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/port_budget_tight
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "port_budget_tight: FAIL $*"
  exit 1
}

# Write budgets that ask the top for its receive paths in 1.0 ns
sed 's/^\(receive\tin\t[^\t]*\t\)3\.4\t/\11.0\t/' sdc/channel_group_budgets.tsv > "$out/budgets.tsv"
grep -qP '^receive\tin\t[^\t]*\t1\.0\t' "$out/budgets.tsv" || fail "the receive budget was not changed"
echo "port_budget_tight: receive budget at 1.0 ns in $out/budgets.tsv"

# Expect the report to fail on the receive group, which the top can't meet
PORT_BUDGETS=$out/budgets.tsv scripts/port_budget_report.sh --modes func --corners slow_1p08V_125C \
  --out "$out" "$@" > "$out/run.log" 2>&1
status=$?
grep "^BOUNDARY .* receive\|^FAIL receive" "$out/run.log"
[ $status -ne 0 ] || fail "the report passed with a 1.0 ns receive budget"
grep -q "^FAIL receive: max budget missed" "$out/run.log" || fail "the report did not fail on the receive budget"
echo "port_budget_tight: PASS"
