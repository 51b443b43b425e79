#!/bin/bash
# Scan shift check
#
# Usage: scripts/scan_shift_check.sh LEVEL NETLIST [PARTITION_NETLIST ...]

set -u
cd "$(dirname "$0")/.."

if [ $# -lt 2 ]; then
  echo "SCAN_SHIFT FAIL: usage: scripts/scan_shift_check.sh LEVEL NETLIST [PARTITION_NETLIST ...]"
  exit 1
fi
level=$1
shift

out=build/verify/netlists
mkdir -p "$out"

# Write the Verilog of each database
netlists=()
for source in "$@"; do
  if [ ! -s "$source" ]; then
    echo "SCAN_SHIFT FAIL $level: netlist $source is missing or empty"
    exit 1
  fi
  case "$source" in
    *.odb)
      target=$out/$(echo "${source#build/}" | tr '/' '_' | sed 's/\.odb$/.v/')
      echo "scan_shift: writing $target from $source"
      start=$(date +%s)
      rm -f "$target"
      printf 'read_db {%s}\nwrite_verilog {%s}\n' "$source" "$target" > "$target.tcl"
      if ! openroad -no_init -exit "$target.tcl" > "$target.log" 2>&1 || [ ! -s "$target" ]; then
        echo "SCAN_SHIFT FAIL $level: openroad could not write $target (see $target.log)"
        exit 1
      fi
      echo "scan_shift: written in $(( $(date +%s) - start )) s"
      netlists+=("$target")
      ;;
    *)
      netlists+=("$source")
      ;;
  esac
done

tests/scan_shift/run_scan_shift.sh "$level" "${netlists[@]}"
