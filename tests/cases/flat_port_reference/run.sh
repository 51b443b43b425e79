#!/bin/bash
# Flat timing on hand-off constraints that no longer fit the layout
#
# Usage: tests/cases/flat_port_reference/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF SDC_DIR
#
# SDC_DIR holds the top's hand-off SDCs (build/views/machias_bf after make views).

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_port_reference
rm -rf "$out"
mkdir -p "$out/late" "$out/figure"

fail() {
  echo "flat_port_reference: FAIL $*"
  exit 1
}

[ $# -eq 5 ] || fail "give the two netlists, the two SPEF files and the hand-off SDC folder"
source_sdc=$5/machias_bf_func_slow_1p08V_125C.sdc
[ -s "$source_sdc" ] || fail "no hand-off SDC $source_sdc"

# Write the SDC as if clk_core reached its reference register 2 ns later,
# with every clk_core figure moved to match, as a stale hand-off SDC would be
echo "flat_port_reference: moving the clk_core reference arrival of $source_sdc by 2 ns"
perl -pe '
  s/^(set_input_delay -clock clk_core -(?:max|min) )(-?[0-9.]+)/$1 . sprintf("%.3f", $2 + 2.0)/e;
  s/^(set_output_delay -clock clk_core -(?:max|min) )(-?[0-9.]+)/$1 . sprintf("%.3f", $2 - 2.0)/e;
  if ($core) {
    s/^(# at )(-?[0-9.]+)( ns \(late\) and )(-?[0-9.]+)/$1 . sprintf("%.3f", $2 + 2.0) . $3 . sprintf("%.3f", $4 + 2.0)/e;
  }
  $core = /^# clk_core reaches the reference register /;
' "$source_sdc" > "$out/late/machias_bf_func_slow_1p08V_125C.sdc"
changed=$(diff "$source_sdc" "$out/late/machias_bf_func_slow_1p08V_125C.sdc" | grep -c '^>')
[ "$changed" -gt 10 ] || fail "only $changed lines were changed"
grep -A1 '^# clk_core reaches' "$out/late/machias_bf_func_slow_1p08V_125C.sdc"

# Expect the check to fail on the reference arrival alone
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$4" --sdc-dir "$out/late" \
  --corners slow_1p08V_125C --modes func --out "$out/late" > "$out/late.log" 2>&1
status=$?
grep "^PORTS\|^DELAYS\|^FAIL" "$out/late.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL clk_core reference register .* arrives .* ns late in the flat design" "$out/late.log"; then
  fail "flat timing did not fail on the moved reference arrival"
fi
if grep -q "^FAIL set_.*_delay .* the budget" "$out/late.log"; then
  fail "the figures failed as well, so the arrival was not caught alone"
fi
echo "flat_port_reference: flat timing failed on the moved reference arrival, as it must"

# Move the receive streams' late figure alone by 2 ns
echo "flat_port_reference: moving the -max delay of the receive streams by 2 ns"
perl -pe 's/^(set_input_delay -clock clk_core -max )(-?[0-9.]+)( \[get_ports rx\*\])/$1 . sprintf("%.3f", $2 + 2.0) . $3/e' \
  "$source_sdc" > "$out/figure/machias_bf_func_slow_1p08V_125C.sdc"
[ "$(diff "$source_sdc" "$out/figure/machias_bf_func_slow_1p08V_125C.sdc" | grep -c '^>')" -eq 1 ] ||
  fail "the receive figure was not changed"

# Expect the check to fail on that figure
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$4" --sdc-dir "$out/figure" \
  --corners slow_1p08V_125C --modes func --out "$out/figure" > "$out/figure.log" 2>&1
status=$?
grep "^DELAYS\|^FAIL" "$out/figure.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL set_input_delay -max on \[get_ports rx\*\] is .* the budget 3.0 ns" "$out/figure.log"; then
  fail "flat timing did not fail on the moved receive figure"
fi
echo "flat_port_reference: flat timing failed on the moved receive figure, as it must"
echo "flat_port_reference: PASS"
