#!/bin/bash
# Four-state reset check
#
# Usage: scripts/reset_x_check.sh [LEVEL [NETLIST [PARTITION_NETLIST ...]]]

set -u
cd "$(dirname "$0")/.."

out=build/verify/netlists
mkdir -p "$out"

# Write the Verilog of a database
verilog_of() {
  local source=$1
  case "$source" in
    *.odb)
      local target=$out/$(echo "${source#build/}" | tr '/' '_' | sed 's/\.odb$/.v/')
      echo "reset_x: writing $target from $source" >&2
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$source" "$target" > "$target.tcl"
      if ! openroad -no_init -exit "$target.tcl" > "$target.log" 2>&1 || [ ! -s "$target" ]; then
        echo "RESET_X FAIL: openroad could not write $target (see $target.log)" >&2
        return 1
      fi
      echo "$target"
      ;;
    *)
      echo "$source"
      ;;
  esac
}

if [ $# -eq 0 ]; then
  runs=("machias_bf" "channel_group")
else
  runs=("$1")
fi

# Convert the netlists once
netlists=()
if [ $# -gt 1 ]; then
  for source in "${@:2}"; do
    [ -s "$source" ] || { echo "RESET_X FAIL $1: netlist $source is missing or empty"; exit 1; }
    netlist=$(verilog_of "$source") || exit 1
    netlists+=("$netlist")
  done
fi

# Run each level and collect the verdicts
failed=()
for level in "${runs[@]}"; do
  echo "reset_x: ---- $level ----"
  if ! tests/reset_x/run_reset_x.sh "$level" "${netlists[@]}"; then
    failed+=("$level")
  fi
done

if [ ${#failed[@]} -eq 0 ]; then
  echo "RESET_X PASS: ${runs[*]}"
  exit 0
fi
echo "RESET_X FAIL: ${failed[*]}"
exit 1
