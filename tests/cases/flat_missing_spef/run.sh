#!/bin/bash
# Flat timing without the partition's SPEF, and with part of it cut away
#
# Usage: tests/cases/flat_missing_spef/run.sh TOP_NETLIST GROUP_NETLIST TOP_SPEF GROUP_SPEF

set -u
cd "$(dirname "$0")/../../.."

out=build/flat/cases/flat_missing_spef
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "flat_missing_spef: FAIL $*"
  exit 1
}

[ $# -eq 4 ] || fail "give the two netlists and the two SPEF files"

# Expect a failure when the partition's SPEF does not exist
echo "flat_missing_spef: running without $out/absent.spef"
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$out/absent.spef" \
  --estimate --ideal-clocks --corners slow_1p08V_125C --modes func --out "$out" > "$out/absent.log" 2>&1
status=$?
grep "^FAIL" "$out/absent.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL missing parasitics" "$out/absent.log"; then
  fail "flat timing did not fail without the partition's SPEF"
fi
echo "flat_missing_spef: flat timing failed without the SPEF, as it must"

# Cut the first 200 nets out of the partition's SPEF
echo "flat_missing_spef: cutting 200 nets out of $4"
awk '/^\*D_NET/{nets++} nets<1||nets>200{print}' "$4" > "$out/partial.spef"

# Expect a failure on the nets left without parasitics
scripts/flat_timing.sh --top "$1" --group "$2" --top-spef "$3" --group-spef "$out/partial.spef" \
  --estimate --ideal-clocks --corners slow_1p08V_125C --modes func --out "$out" > "$out/partial.log" 2>&1
status=$?
grep "^FAIL" "$out/partial.log"
if [ $status -eq 0 ] || ! grep -q "^FAIL [0-9]* loaded nets have no parasitics" "$out/partial.log"; then
  fail "flat timing did not fail on the nets without parasitics"
fi
echo "flat_missing_spef: flat timing failed on the cut SPEF, as it must"
echo "flat_missing_spef: PASS"
