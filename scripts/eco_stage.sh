#!/bin/bash
# Timing ECO stage on a routed level
#
# Usage: scripts/eco_stage.sh LEVEL
#
# Extracts the routed level (results/.../base/6_final.odb) with sign-off's
# parasitics check alone, repairs it on those parasitics with
# flow/eco/timing.tcl, in the flow variant eco, and runs the
# flow's final report and GDS stages there. The ECO's results stand in
# results/.../eco/6_final.{odb,v,spef,gds}. FLOW_THREADS sets the thread
# count (8 by default); ECO_REUSE_SPEF=1 keeps an extraction already made of
# the same layout.

set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$level
config=$root/flow/$level/config.mk
threads=${FLOW_THREADS:-8}
base=$work/results/ihp-sg13g2/$level/base
eco=$work/results/ihp-sg13g2/$level/eco
orfs=(make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads"
  FLOW_VARIANT=eco)

for file in 6_final.odb 6_final.sdc 5_route.sdc; do
  if [ ! -f "$base/$file" ]; then
    echo "eco_stage: $level has no $base/$file; route and finish it first" >&2
    exit 1
  fi
done
rm -rf "$eco" "$work"/logs/ihp-sg13g2/"$level"/eco "$work"/reports/ihp-sg13g2/"$level"/eco
mkdir -p "$eco"
cp "$base/6_final.odb" "$eco/eco_input.odb"
cp "$base/6_final.sdc" "$eco/eco_input.sdc"
cp "$base/5_route.sdc" "$eco/5_route.sdc"

start=$(date +%s)
spef=$root/build/signoff/${level}_eco_input
if [ "${ECO_REUSE_SPEF:-0}" != 1 ] || [ ! -f "$spef/parasitics/slow_1p08V_125C.spef" ]; then
  (cd "$root" && signoff run "signoff/$level.toml" -D variant=base --only parasitics -j "$threads" --out "$spef")
fi
ECO_SPEF_DIR=$spef/parasitics "${orfs[@]}" run RUN_SCRIPT="$root/flow/eco/timing.tcl" RUN_LOG_NAME_STEM=6_0_eco
[ -f "$eco/6_1_fill.odb" ] || { echo "eco_stage: $level ECO wrote no database" >&2; exit 1; }
"${orfs[@]}" do-6_final.sdc do-6_report do-gds
[ -f "$eco/6_final.gds" ] || { echo "eco_stage: $level ECO ended without GDS" >&2; exit 1; }
echo "eco_stage: $level done in $(( $(date +%s) - start )) s"
