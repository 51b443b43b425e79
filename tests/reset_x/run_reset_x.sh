#!/bin/bash
# Four-state reset simulation of one level
#
# Usage: tests/reset_x/run_reset_x.sh LEVEL [--replace FILE]... [NETLIST ...]

set -u
cd "$(dirname "$0")/../.."

level=${1:?level name, machias_bf or channel_group}
shift
replacements=()
while [ "${1:-}" = "--replace" ]; do
  replacements+=("$2")
  shift 2
done
netlists=("$@")

fail() {
  echo "RESET_X FAIL $level: $*"
  exit 1
}

bench=tests/reset_x/${level}_reset_tb.sv
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
[ -f "$bench" ] || fail "no bench $bench"
[ -d "$kit/sg13g2_stdcell/verilog" ] || fail "no cell models under $kit"
for tool in iverilog vvp python3; do
  command -v $tool > /dev/null || fail "$tool is not on PATH"
done

if [ ${#netlists[@]} -eq 0 ]; then
  view=rtl
  [ ${#replacements[@]} -eq 0 ] || view=rtl_replaced
else
  view=gates
fi
out=build/verify/reset_x/${level}_$view
rm -rf "$out"
mkdir -p "$out"

# Take the kit's SRAM models in their functional form
sram=$kit/sg13g2_sram/verilog
sources=("$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_64x64_c2_bm_bist.v")

# Delay every flop's output by 100 ps in a run-time copy of the cell models.
# The kit's flops are zero-delay primitives, so a flop behind a clock gate or
# a tree buffer would otherwise take data that its driver changed on the same edge.
cells=$kit/sg13g2_stdcell/verilog
if [ $view = gates ]; then
  [ ${#replacements[@]} -eq 0 ] || fail "--replace applies to RTL only"
  python3 - "$cells/sg13g2_stdcell.v" "$out/sg13g2_stdcell_q_delay.v" <<'PYTHON' || fail "could not copy the cell models"
import re, sys
text = open(sys.argv[1]).read()
delayed = 0
def delay_outputs(match):
    global delayed
    body = match.group(0)
    name = match.group(1)
    if not re.match(r"sg13g2_s?df", name):
        return body
    body, count = re.subn(r"\bbuf \((Q|Q_N),", r"buf #0.1 (\1,", body)
    body, more = re.subn(r"\bnot \((Q|Q_N),", r"not #0.1 (\1,", body)
    delayed += count + more
    return body
text = re.sub(r"^module (\w+)\b.*?^endmodule", delay_outputs, text, flags=re.S | re.M)
if delayed == 0:
    sys.exit("no flop output found to delay")
open(sys.argv[2], "w").write(text)
print(f"reset_x: delayed {delayed} flop outputs in the cell models")
PYTHON
  sources+=("$cells/sg13g2_udp.v" "$out/sg13g2_stdcell_q_delay.v")
  for netlist in "${netlists[@]}"; do
    [ -s "$netlist" ] || fail "netlist $netlist is missing or empty"
    sources+=("$netlist")
  done
else
  sources+=("$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v")
  design=designs/$level.json
  [ -f "$design" ] || fail "no $design"
  while read -r file; do
    for replacement in "${replacements[@]}"; do
      if [ "$(basename "$replacement")" = "$(basename "$file")" ]; then
        echo "reset_x: $file replaced by $replacement"
        file=$replacement
      fi
    done
    sources+=("$file")
  done < <(python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" "$design")
  for replacement in "${replacements[@]}"; do
    [ -f "$replacement" ] || fail "no file $replacement"
    [[ " ${sources[*]} " == *" $replacement "* ]] || fail "$replacement replaces no RTL file of $level"
  done
fi

# Build the bench
echo "reset_x: building $level ($view) with $(iverilog -V 2>&1 | head -1 | cut -d'(' -f1)in $out"
start=$(date +%s)
iverilog -g2012 -DFUNCTIONAL -o "$out/bench.vvp" -s ${level}_reset_tb "$bench" "${sources[@]}" > "$out/build.log" 2>&1
status=$?
grep -v "ifnone with an edge-sensitive path\|constant selects in always_\|unique0 qualities are ignored\|cannot be synthesized in an always_ff" "$out/build.log" | grep -i "error" | sort -u | head -10
[ $status -eq 0 ] || fail "Icarus could not build the bench (see $out/build.log)"
echo "reset_x: built in $(( $(date +%s) - start )) s"

# Run and judge by the last line
start=$(date +%s)
timeout 1800 vvp -n "$out/bench.vvp" > "$out/run.log" 2>&1
status=$?
grep "^reset_x:\|^RESET_X" "$out/run.log"
echo "reset_x: ran in $(( $(date +%s) - start )) s, log in $out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"
last=$(grep -v "^\$finish\|^VCD\|^[[:space:]]*$" "$out/run.log" | grep -v "finish called" | tail -1)
case "$last" in
  "RESET_X PASS"*) exit 0 ;;
  "RESET_X FAIL"*) exit 1 ;;
  *) fail "the bench ended without a verdict: $last" ;;
esac
