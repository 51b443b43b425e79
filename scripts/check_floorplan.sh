#!/bin/bash
# Floorplan and scan target check

set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/flow/$level/results/ihp-sg13g2/$level/base}

export CHECK_LEVEL=$level
export CHECK_CONFIG=${CHECK_CONFIG:-$root/flow/$level/config.mk}
export CHECK_PLACED=${CHECK_PLACED:-$results/3_place.odb}
export CHECK_SYNTH=${CHECK_SYNTH:-$results/1_synth.odb}
export CHECK_PINS=${CHECK_PINS:-$root/doc/pins/$level.tsv}

# Compare the pin table with the routed layout too, once it is built
routed=$root/build/flow/$level/results/ihp-sg13g2/$level/base/6_final.odb
[ "$level" = machias_bf ] && routed=$root/build/flow/$level/results/ihp-sg13g2/$level/eco/6_final.odb
export CHECK_ROUTED=${CHECK_ROUTED:-$routed}

echo "check_floorplan: $level, placed database $CHECK_PLACED, pin table $CHECK_PINS"
openroad -no_init -no_splash -exit "$root/scripts/check_floorplan.tcl"
