#!/bin/bash
# Reset check on a synchronizer without reset on its output stage

set -u
cd "$(dirname "$0")/../../.."

out=build/verify/cases/reset_x_bad
mkdir -p "$out"

# Drop the reset of the output stage, which leaves irq unknown after release
echo "reset_x_bad: writing $out/sync_2ff.sv without the reset of q"
sed '/q *<= RESET_VALUE;/d' rtl/sync_2ff.sv > "$out/sync_2ff.sv"
if cmp -s rtl/sync_2ff.sv "$out/sync_2ff.sv"; then
  echo "reset_x_bad: FAIL the edit changed nothing in rtl/sync_2ff.sv"
  exit 1
fi

# Run the check, which must find an unknown control output
tests/reset_x/run_reset_x.sh machias_bf --replace "$out/sync_2ff.sv" | tee "$out/check.log"
status=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] && grep -q "^reset_x: ERROR .* is x" "$out/check.log" && grep -q "^RESET_X FAIL" "$out/check.log"; then
  echo "reset_x_bad: PASS the check failed on the unknown control output, as it must"
  exit 0
fi
echo "reset_x_bad: FAIL the check did not report the unknown control output (status $status)"
exit 1
