#!/bin/bash
# Flat timing with a stale net in the partition's SPEF
#
# Usage: tests/cases/flat_unexpected_warning/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_unexpected_warning
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "flat_unexpected_warning: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Add a net that the partition's netlist does not hold, as an extraction of
# an older netlist would. The reader warns and skips it, so every real net
# stays annotated and only the warning is left to catch it.
echo "flat_unexpected_warning: adding the net stale_net to $4"
cp "$4" "$out/stale.spef"
printf '\n*D_NET stale_net 0.001\n*CAP\n1 stale_net 0.001\n*END\n' >> "$out/stale.spef"

# Expect the check to fail on the reader's warning
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$out/stale.spef" \
  --estimate --ideal-clocks --corners slow_1p08V_125C --modes func --out "$out" > "$out/run.log" 2>&1
status=$?
grep "^RESULT\|^FAIL\|stale_net" "$out/run.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL func slow_1p08V_125C: [0-9]* unexpected warnings" "$out/run.log" || \
   ! grep -q "net stale_net not found" "$out/run.log"; then
  fail "flat timing did not fail on the stale net's warning"
fi
grep -q "^parasitics: every loaded net annotated" "$out/flat_func_slow_1p08V_125C.log" || \
  fail "the annotation check failed too, so the warning was not caught alone"
echo "flat_unexpected_warning: flat timing failed on the stale net's warning, as it must"
echo "flat_unexpected_warning: PASS"
