#!/bin/bash
# Scan shift check at the top with the link into one partition chain cut
#
# Usage: tests/cases/scan_shift_top_cut/run.sh [TOP_DATABASE_OR_NETLIST] [PARTITION_NETLIST]

set -u
cd "$(dirname "$0")/../../.."

source=${1:-build/flow/machias_bf/results/ihp-sg13g2/machias_bf/base/6_final.odb}
partition=${2:-build/flow/channel_group/views/6_final.v}
chain=9
out=build/verify/cases/scan_shift_top_cut
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "scan_shift_top_cut: FAIL $*"
  exit 1
}

[ -s "$source" ] || fail "no top netlist $source"
[ -s "$partition" ] || fail "no partition netlist $partition"

# Take the Verilog of a database
netlist=$source
if [[ "$source" == *.odb ]]; then
  netlist=$out/top.v
  echo "scan_shift_top_cut: writing $netlist from $source"
  printf 'read_db {%s}\nwrite_verilog {%s}\n' "$source" "$netlist" > "$out/write_verilog.tcl"
  openroad -no_init -exit "$out/write_verilog.tcl" > "$out/write_verilog.log" 2>&1 && [ -s "$netlist" ] \
    || fail "openroad could not read $source"
fi

# Cut the link and run the check, which must fail on that chain only
python3 tests/cases/scan_shift_top_cut/cut_link.py --chain $chain "$netlist" "$out/cut.v" || fail "could not cut chain $chain"
rm -f "$out/top.v"
SCAN_SHIFT_DIR=$out/check tests/scan_shift/run_scan_shift.sh machias_bf "$out/cut.v" "$partition" > "$out/check.log" 2>&1
status=$?
grep "Verilator built\|Icarus ran\|FAIL\|^SCAN_SHIFT" "$out/check.log"
[ $status -ne 0 ] || fail "the check passed on a top netlist with chain $chain cut"
grep -Eq "^scan_shift: FAIL chain  $chain: scan_out\[$chain\] stays at 0, .*the netlist chain breaks after 0 flops: scan_in\[$chain\] reaches no scan input" "$out/check.log" \
  || fail "the check did not report chain $chain as cut at its partition port"
others=$(grep -c "^scan_shift: ok   chain " "$out/check.log")
[ "$others" -eq 33 ] || fail "$others other chains passed, expected 33"
grep -q "^scan_shift: FAIL chains 6 to 11 " "$out/check.log" || fail "the check did not miss flops of u_group1"
echo "scan_shift_top_cut: the cut made the check fail on chain $chain alone, as it must"
echo "scan_shift_top_cut: PASS"
