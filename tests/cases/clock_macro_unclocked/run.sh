#!/bin/bash
# Clock report on a partition whose first memory has no clock
#
# Usage: tests/cases/clock_macro_unclocked/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/clock_macro_unclocked
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "clock_macro_unclocked: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Leave the clock pin of u_mem0 open
echo "clock_macro_unclocked: opening A_CLK of u_mem0/u_macro in $2"
sed 's#^\( *RM_IHPSG13_1P_512x64_c2_bm_bist \\u_mem0/u_macro  (\.A_CLK\)([^)]*)#\1()#' "$2" > "$out/channel_group.v"
grep -q 'u_mem0/u_macro  (.A_CLK()' "$out/channel_group.v" || fail "the clock pin was not opened"

# Expect the report to fail on the four open clock pins, one in each instance
scripts/clock_report.sh --top "$1" --group "$out/channel_group.v" --top-spef "$3" --group-spef "$4" \
  --estimate --corners slow_1p08V_125C --modes func --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^FAIL" "$out/run.log"
if [ $status -eq 0 ] || [ "$(grep -c '^FAIL u_group[0-3]/u_mem0/u_macro/A_CLK has no clock arrival' "$out/run.log")" -ne 4 ]; then
  fail "the clock report did not fail on the open clock pins"
fi
echo "clock_macro_unclocked: the clock report failed on the four open clock pins, as it must"
echo "clock_macro_unclocked: PASS"
