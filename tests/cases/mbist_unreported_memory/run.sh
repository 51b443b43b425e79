#!/bin/bash
# MBIST check on a memory whose failures never reach the controller

set -u
cd "$(dirname "$0")/../../.."

out=build/verify/cases/mbist_unreported_memory
rm -rf "$out"
mkdir -p "$out"

fail() {
  echo "mbist_unreported_memory: FAIL $*"
  exit 1
}

# Drop the fail bit of memory 5 (u_group1.u_mem1) at the controller
echo "mbist_unreported_memory: writing $out/machias_bf.sv without the fail bit of memory 5"
sed 's/^\( *\.group_fail *\)(group_fail)/\1({group_fail[15:6], 1'"'"'b0, group_fail[4:0]})/' rtl/machias_bf.sv > "$out/machias_bf.sv"
cmp -s rtl/machias_bf.sv "$out/machias_bf.sv" && fail "the edit changed nothing in rtl/machias_bf.sv"

# Run the check, which must fail on memory 5 alone
scripts/mbist_check.sh -o "$out/check" --replace "$out/machias_bf.sv" rtl | tee "$out/check.log"
status=${PIPESTATUS[0]}
[ "$status" -ne 0 ] || fail "the check passed"
grep -Eq "^5 +u_group1\.u_mem1 .*FAIL$" "$out/check.log" || fail "the check did not fail on u_group1.u_mem1"
grep -q "^MBIST FAIL: 1 of 19 memories fail" "$out/check.log" || fail "the check did not fail on exactly one memory"
echo "mbist_unreported_memory: PASS the check failed on u_group1.u_mem1, as it must"
