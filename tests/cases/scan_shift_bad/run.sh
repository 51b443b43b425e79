#!/bin/bash
# Scan shift check on a cut chain and on two crossed chains
#
# Usage: tests/cases/scan_shift_bad/run.sh [STITCHED_NETLIST]

set -u
cd "$(dirname "$0")/../../.."

source=${1:-build/flow/channel_group/results/ihp-sg13g2/channel_group/base/3_3_place_gp.odb}
out=build/verify/cases/scan_shift_bad
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan_shift_bad: FAIL $*"
  exit 1
}

[ -s "$source" ] || fail "no netlist $source"

# Take the Verilog of a database
netlist=$source
if [[ "$source" == *.odb ]]; then
  netlist=$out/stitched.v
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$source" "$netlist" > "$out/write_verilog.tcl"
  openroad -no_init -exit "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 || fail "openroad could not read $source"
fi

# Measure chain 0 on the netlist as it is
echo "scan_shift_bad: checking $netlist as it is"
tests/scan_shift/run_scan_shift.sh channel_group "$netlist" > "$out/good.log"
grep "chain  0:" "$out/good.log"
grep -Eq "^scan_shift: (ok  |FAIL) chain  0: [0-9]+ flops" "$out/good.log" || fail "chain 0 does not shift on the netlist as it is"

# Each edit must make chain 0 fail on its pattern
for edit in cut cross; do
  python3 tests/cases/scan_shift_bad/break_chain.py $edit "$netlist" "$out/$edit.v" || fail "could not $edit chain 0"
  tests/scan_shift/run_scan_shift.sh channel_group "$out/$edit.v" > "$out/$edit.log"
  status=$?
  grep "chain  0:\|^SCAN_SHIFT" "$out/$edit.log"
  if [ $status -eq 0 ] || ! grep -Eq "^scan_shift: FAIL chain  0: (pattern never matched|scan_out\[0\] stays|scan_out\[0\] carries)" "$out/$edit.log"; then
    fail "the check did not fail on chain 0 after the $edit"
  fi
  echo "scan_shift_bad: the $edit made the check fail on chain 0, as it must"
done
echo "scan_shift_bad: PASS"
