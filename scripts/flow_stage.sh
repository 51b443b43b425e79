#!/bin/bash
# Flow stage runner

set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$level
config=$root/flow/$level/config.mk
threads=6
orfs=(make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads")

if [ ! -f "$config" ]; then
  echo "flow_stage: no flow settings for level $level" >&2
  exit 1
fi
mkdir -p "$work/stamps"

# Collect the files whose content decides this stage
case $stage in
  synth)
    verilog=$("${orfs[@]}" print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
    inputs=($verilog "$root"/sdc/"$level"_*.sdc "$root"/flow/common/kit.mk "$config")
    ;;
  floorplan)
    inputs=("$root"/flow/common/*.tcl "$root"/flow/"$level"/*.tcl "$config")
    ;;
  place)
    inputs=("$root"/flow/common/*.tcl "$config")
    ;;
  cts|grt|route|finish)
    inputs=("$root"/flow/common/*.tcl "$root"/flow/"$level"/*.tcl "$root"/sdc/"$level"_*.sdc "$config")
    ;;
  abstract)
    inputs=("$work/stamps/place" "$root"/flow/common/abstract.tcl "$root"/sdc/"$level"_func.sdc)
    ;;
  views)
    inputs=("$work/stamps/finish" "$root"/flow/common/abstract.tcl "$root"/sdc/"$level"_func.sdc)
    ;;
  *)
    echo "flow_stage: unknown stage $stage" >&2
    exit 1
    ;;
esac

# Redo the stage when that content changed since its last good run
stamp=$work/stamps/$stage
digest=$(cat "${inputs[@]}" | sha256sum | cut -d' ' -f1)
if [ ! -f "$stamp" ] || [ "$(cat "$stamp")" != "$digest" ]; then
  echo "flow_stage: $level $stage inputs changed, redoing the stage"
  case $stage in
    abstract) rm -rf "$work/abstract" ;;
    views) rm -rf "$work/views" ;;
    grt) "${orfs[@]}" clean_route ;;
    route)
      # Keep the global route, which the flow's own clean_route removes too
      results=$work/results/ihp-sg13g2/$level/base
      rm -f "$results"/5_2_* "$results"/5_3_* "$results"/5_route.* "$work"/logs/ihp-sg13g2/"$level"/base/5_2_* \
        "$work"/logs/ihp-sg13g2/"$level"/base/5_3_*
      ;;
    *) "${orfs[@]}" "clean_$stage" ;;
  esac
fi

echo "flow_stage: $level $stage on $threads threads"
start=$(date +%s)
if [ "$stage" = abstract ]; then
  # Write the placed level's views, one corner a session
  results=$work/results/ihp-sg13g2/$level/base
  mkdir -p "$work/abstract"
  for corner in slow typ fast; do
    libs=$("${orfs[@]}" print-"${corner^^}"_LIB_FILES | sed -n "s/^${corner^^}_LIB_FILES: //p")
    ABSTRACT_CORNER=$corner ABSTRACT_LIBS="$libs" ABSTRACT_DATABASE=$results/3_place.odb \
      ABSTRACT_SDC=$root/sdc/${level}_func.sdc ABSTRACT_DIR=$work/abstract DESIGN_NAME=$level \
      PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
      openroad -no_init -no_splash -threads "$threads" -exit "$root/flow/common/abstract.tcl"
  done
  # Give the top's elaborator the partition's ports, from its own view
  yosys -q -p "read_liberty -lib $work/abstract/${level}_slow.lib; write_verilog -blackboxes $work/abstract/${level}_ports.v"
elif [ "$stage" = views ]; then
  # Write the routed level's views, one corner a session, on the flow's
  # extracted parasitics
  results=$work/results/ihp-sg13g2/$level/base
  mkdir -p "$work/views"
  for corner in slow typ fast; do
    libs=$("${orfs[@]}" print-"${corner^^}"_LIB_FILES | sed -n "s/^${corner^^}_LIB_FILES: //p")
    ABSTRACT_CORNER=$corner ABSTRACT_LIBS="$libs" ABSTRACT_DATABASE=$results/6_final.odb \
      ABSTRACT_SDC=$root/sdc/${level}_func.sdc ABSTRACT_DIR=$work/views DESIGN_NAME=$level \
      ABSTRACT_SPEF=$results/6_final.spef \
      PLATFORM_DIR=$FLOW_HOME/platforms/ihp-sg13g2 \
      openroad -no_init -no_splash -threads "$threads" -exit "$root/flow/common/abstract.tcl"
  done
  cp "$results/6_final.v" "$work/views/"
  cp "$results/6_final.gds" "$work/views/$level.gds"
  cp "$results/6_final.sdc" "$work/views/${level}_routed.sdc"
else
  "${orfs[@]}" "$stage"
fi
echo "$digest" > "$stamp"
echo "flow_stage: $level $stage done in $(( $(date +%s) - start )) s"
