#!/bin/bash
# Slow-corner timing session on a placed or routed level
#
# STA_DATABASE names the level's database (3_place.odb by default) and
# STA_SPEF its extracted parasitics, if routed.

set -euo pipefail

level=$1
script=$2
root=$(cd "$(dirname "$0")/.." && pwd)
results=${RESULTS_DIR:-$root/build/flow/$level/results/ihp-sg13g2/$level/base}
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram

export STA_DATABASE=${STA_DATABASE:-$results/3_place.odb}
export STA_SDC=$root/sdc/${level}_func.sdc
# Views of the macros that the level holds
case $level in
  channel_group) macros="RM_IHPSG13_1P_512x64_c2_bm_bist" ;;
  *) macros="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist" ;;
esac
libs=$platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
for macro in $macros; do
  libs="$libs $sram/lib/${macro}_slow_1p08V_125C.lib"
done
if [ "$level" = machias_bf ]; then
  # The partition's routed view once it exists, else its placed abstract
  views=$root/build/flow/channel_group/views
  [ -f "$views/channel_group_slow.lib" ] || views=$root/build/flow/channel_group/abstract
  libs="$libs $views/channel_group_slow.lib"
fi
export STA_LIBS=$libs
export STA_RC=$platform/setRC.tcl
export STA_SPEF=${STA_SPEF:-}

echo "$(basename "$script" .tcl): $level, database $STA_DATABASE"
cd "$root"
openroad -no_init -no_splash -exit "$(cd "$root/scripts" && realpath "$script")"
