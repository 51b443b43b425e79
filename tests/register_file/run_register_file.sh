#!/bin/bash
# Register file unit tests
#
# Usage: tests/register_file/run_register_file.sh [-o FOLDER]
# Runs the unit testbench on rtl/register_file.sv for three seeds, then on
# each bad case in tests/cases/register_file_*, which must fail with the text
# in its failure.txt. Run from anywhere; the build goes to build/register_file
# unless -o names another folder.

set -u
cd "$(dirname "$0")/../.."

out=build/register_file
if [ "${1:-}" = "-o" ]; then
  out=$2
fi
mkdir -p "$out"

passed=0
failed=0
sources=(tests/scan_shift/clock_gates.v rtl/sync_2ff.sv rtl/clock_gate.sv)

# Build the bench around one copy of the register file
build() {
  local rtl=$1
  local image=$2
  if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    echo "register_file: iverilog or vvp is missing"
    return 1
  fi
  iverilog -g2012 -o "$image" -s register_file_tb "${sources[@]}" "$rtl" \
    tests/register_file/register_file_tb.sv > "$image.log" 2>&1 || {
    grep -v "sorry" "$image.log" | head -n 5
    echo "register_file: $rtl does not build, see $image.log"
    return 1
  }
}

# Run the bench on the project's RTL
for seed in 1 2 3; do
  log=$out/rtl_seed$seed.log
  echo "register_file: rtl/register_file.sv, seed $seed"
  if ! build rtl/register_file.sv "$out/rtl.vvp"; then
    echo "FAIL rtl seed $seed: no bench"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 vvp -n "$out/rtl.vvp" +seed=$seed > "$log" 2>&1
  grep -E "^(PASS|FAIL|ERROR) " "$log" | sed "s/^/  /" | head -n 20
  tests=$(grep -cE "^(PASS|FAIL) " "$log")
  if [ "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)" = "BENCH PASS" ] && ! grep -qE "^(FAIL|ERROR) " "$log" && [ "$tests" -eq 7 ]; then
    echo "PASS rtl seed $seed: $tests tests, $(grep -m 1 "loads checked in all" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL rtl seed $seed: $tests of 7 tests reported, see $log"
    failed=$((failed + 1))
  fi
done

# Run each bad case, which must fail for its stated reason
for folder in tests/cases/register_file_*/; do
  name=$(basename "$folder")
  copy=$out/$name/register_file.sv
  log=$out/$name/bench.log
  mkdir -p "$out/$name"
  echo "register_file: bad case $name"
  if ! patch -s -o - rtl/register_file.sv "$folder/register_file.patch" > "$copy" 2> "$out/$name/patch.log" \
      || [ ! -s "$folder/failure.txt" ]; then
    echo "FAIL $name: the patch does not apply or failure.txt is missing"
    failed=$((failed + 1))
    continue
  fi
  if ! build "$copy" "$out/$name/bench.vvp"; then
    echo "FAIL $name: no bench"
    failed=$((failed + 1))
    continue
  fi
  timeout 300 vvp -n "$out/$name/bench.vvp" +seed=1 > "$log" 2>&1
  expected=$(head -n 1 "$folder/failure.txt")
  if [ "$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1)" = "BENCH FAIL" ] && grep -q "^ERROR .*$expected" "$log"; then
    echo "PASS $name: the bench failed as it must, $(grep -c "^ERROR " "$log") errors, first: $(grep -m 1 "^ERROR .*$expected" "$log")"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the bench did not fail with /$expected/, see $log"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
