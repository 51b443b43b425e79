#!/bin/bash
# Hand-off views of one level

set -euo pipefail

level=$1
root=$(cd "$(dirname "$0")/.." && pwd)
threads=${HANDOFF_THREADS:-2}
out=${HANDOFF_OUT:-$root/build/views}/$level
signoff_out=${HANDOFF_SIGNOFF:-$root/build/signoff}/$level
config=$root/flow/$level/config.mk
corners="slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C"
modes="func shift mbist"

case $level in
  channel_group) results=$root/build/flow/channel_group/results/ihp-sg13g2/channel_group/base ;;
  machias_bf) results=$root/build/flow/machias_bf/results/ihp-sg13g2/machias_bf/eco ;;
  *) echo "handoff_views: unknown level $level" >&2; exit 1 ;;
esac
database=$results/6_final.odb

# Check the layout
missing=0
for file in "$database" "$results/6_final.gds"; do
  if [ ! -s "$file" ]; then
    echo "handoff_views: FAIL missing $file" >&2
    missing=1
  fi
done
if [ "$level" = machias_bf ] && [ ! -s "$root/build/flow/channel_group/views/channel_group_slow.lib" ]; then
  echo "handoff_views: FAIL missing the partition's timing views in build/flow/channel_group/views" >&2
  missing=1
fi
[ $missing = 0 ] || exit 1

# Take sign-off's extraction of this layout, or extract it where sign-off
# has not run on it yet
parasitics=$signoff_out/parasitics
for corner in $corners; do
  spef=$signoff_out/parasitics/$corner.spef
  if [ ! -s "$spef" ] || [ "$spef" -ot "$database" ]; then
    parasitics=
  fi
done
if [ -z "$parasitics" ]; then
  extract=$root/build/views/extract/$level
  echo "handoff_views: no sign-off extraction of $database, extracting into $extract"
  mkdir -p "$(dirname "$extract")"
  (cd "$root" && signoff run "signoff/$level.toml" --only parasitics -j "$threads" --out "$extract") > "$extract.log" 2>&1 || true
  parasitics=$extract/parasitics
  for corner in $corners; do
    if [ ! -s "$parasitics/$corner.spef" ]; then
      echo "handoff_views: FAIL extraction wrote no $parasitics/$corner.spef, see $extract.log" >&2
      exit 1
    fi
  done
fi
echo "handoff_views: parasitics from $parasitics"

rm -rf "$out"
mkdir -p "$out"
echo "handoff_views: $level from $database into $out"

# Copy the layout and the extractions
cp "$results/6_final.gds" "$out/$level.gds"
for corner in $corners; do
  cp "$parasitics/$corner.spef" "$out/${level}_$corner.spef"
done

# List the kit's views of one corner, with the partition's at the top
corner_libs() {
  local short=${1%%_*}
  make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$out/flow" \
    print-"${short^^}"_LIB_FILES | sed -n "s/^${short^^}_LIB_FILES: //p"
}

# Write the timing model of each corner, the abstract and the netlists
keepout=$(sed -n 's/^export KEEPOUT_AREA *?*= *//p' "$config")
for corner in $corners; do
  libs=$(corner_libs "$corner")
  HANDOFF_LEVEL=$level HANDOFF_CORNER=$corner HANDOFF_DIR=$out HANDOFF_LIBS="$libs" \
    HANDOFF_DATABASE=$database HANDOFF_SPEF=$parasitics/$corner.spef \
    HANDOFF_SDC=$root/sdc/${level}_func.sdc HANDOFF_KEEPOUT="$keepout" \
    openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_views.tcl" \
    > "$out/views_$corner.log" 2>&1 || { echo "handoff_views: FAIL see $out/views_$corner.log" >&2; exit 1; }
  grep '^handoff_views:' "$out/views_$corner.log"
done

# Write each mode's constraints at each corner, without the sign-off helper
for mode in $modes; do
  for corner in $corners; do
    libs=$(corner_libs "$corner")
    HANDOFF_LEVEL=$level HANDOFF_MODE=$mode HANDOFF_CORNER=$corner HANDOFF_DIR=$out HANDOFF_LIBS="$libs" \
      HANDOFF_DATABASE=$database HANDOFF_SPEF=$parasitics/$corner.spef \
      HANDOFF_SDC=$root/sdc/${level}_$mode.sdc \
      openroad -no_init -no_splash -threads "$threads" -exit "$root/scripts/handoff_sdc.tcl" \
      > "$out/sdc_${mode}_$corner.log" 2>&1 || { echo "handoff_views: FAIL see $out/sdc_${mode}_$corner.log" >&2; exit 1; }
    grep '^handoff_sdc:' "$out/sdc_${mode}_$corner.log"
  done
done
rm -rf "$out/flow"

# Check that every view was written
status=0
expected=("$level.gds" "$level.lef" "$level.v" "${level}_supplies.v")
for corner in $corners; do
  expected+=("${level}_$corner.lib" "${level}_$corner.spef")
  for mode in $modes; do
    expected+=("${level}_${mode}_$corner.sdc")
  done
done
for name in "${expected[@]}"; do
  if [ ! -s "$out/$name" ]; then
    echo "handoff_views: FAIL $name was not written"
    status=1
  fi
done
if grep -l -E 'source .*sdc\.tcl|at_mean_arrival|mean_clock_arrival' "$out"/*.sdc; then
  echo "handoff_views: FAIL an SDC above still needs the sign-off helper"
  status=1
fi
if [ $status = 0 ]; then
  echo "handoff_views: $level PASS, ${#expected[@]} views in $out"
fi
exit $status
