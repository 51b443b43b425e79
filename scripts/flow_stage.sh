#!/bin/bash
# Flow stage runner
#
# Usage: scripts/flow_stage.sh LEVEL STAGE
#
# Runs one stage of the flow for one level, and only when the content of
# its inputs changed: the project files that decide the stage and the stamp
# of the stage before it. The flow's own make targets go by file dates, so
# a stage that runs is started by its do- targets, which rebuild nothing
# else. FLOW_THREADS sets the thread count (6 by default). FLOW_STAMP_ONLY=1
# marks existing results as built from the present inputs.

set -euo pipefail

level=$1
stage=$2
root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/flow/$level
config=$root/flow/$level/config.mk
threads=${FLOW_THREADS:-6}
orfs=(make -C "$FLOW_HOME" --no-print-directory DESIGN_CONFIG="$config" WORK_HOME="$work" NUM_CORES="$threads")
results=$work/results/ihp-sg13g2/$level/base

if [ ! -f "$config" ]; then
  echo "flow_stage: no flow settings for level $level" >&2
  exit 1
fi
mkdir -p "$work/stamps"

# The partition's views that the top reads: the routed ones once they exist
views=$root/build/flow/channel_group/views
[ -f "$views/channel_group_fast.lib" ] || views=$root/build/flow/channel_group/abstract
partition_files() {
  if [ "$level" = machias_bf ]; then
    printf '%s\n' "$views"/channel_group_ports.v "$views"/channel_group.lef "$views"/channel_group_*.lib
  fi
}

# Collect the files whose content decides this stage, and the stage before
case $stage in
  synth)
    verilog=$("${orfs[@]}" print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')
    inputs=($verilog "$root"/sdc/"$level"_*.sdc "$root"/flow/common/kit.mk "$config")
    previous=
    ;;
  floorplan)
    # The level's hooks from the clock tree on are inputs of those stages
    inputs=("$root"/flow/common/*.tcl $(ls "$root"/flow/"$level"/*.tcl | grep -v -E '/(clock_[a-z_]+|memory_scan|partition_antennas|route_prepare)\.tcl$')
      "$config" $(partition_files))
    previous=synth
    ;;
  place)
    inputs=("$root"/flow/common/*.tcl "$config")
    previous=floorplan
    ;;
  cts)
    inputs=("$root"/flow/common/*.tcl "$root"/flow/"$level"/*.tcl "$root"/sdc/"$level"_*.sdc "$config" $(partition_files))
    previous=place
    ;;
  grt)
    inputs=("$root"/flow/common/*.tcl "$root"/flow/"$level"/*.tcl "$config")
    previous=cts
    ;;
  route|finish)
    inputs=("$config")
    previous=$([ "$stage" = route ] && echo grt || echo route)
    ;;
  abstract)
    inputs=("$root"/flow/common/abstract.tcl "$root"/sdc/"$level"_func.sdc)
    previous=place
    ;;
  views)
    inputs=("$root"/flow/common/abstract.tcl "$root"/sdc/"$level"_func.sdc)
    previous=finish
    ;;
  *)
    echo "flow_stage: unknown stage $stage" >&2
    exit 1
    ;;
esac
if [ -n "$previous" ] && [ ! -f "$work/stamps/$previous" ]; then
  echo "flow_stage: $level $stage needs the $previous stage first" >&2
  exit 1
fi

# The results that show a stage's last run ended
case $stage in
  synth) product=$results/1_synth.odb ;;
  floorplan) product=$results/2_floorplan.odb ;;
  place) product=$results/3_place.odb ;;
  cts) product=$results/4_cts.odb ;;
  grt) product=$results/5_1_grt.odb ;;
  route) product=$results/5_route.odb ;;
  finish) product=$results/6_final.gds ;;
  abstract) product=$work/abstract/${level}_fast.lib ;;
  views) product=$work/views/${level}_fast.lib ;;
esac

stamp=$work/stamps/$stage
digest=$( (cat "${inputs[@]}"; [ -z "$previous" ] || cat "$work/stamps/$previous") | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$digest" ] && [ -f "$product" ]; then
  echo "flow_stage: $level $stage is up to date"
  exit 0
fi
# Adopt results that were built from these inputs, without running
if [ "${FLOW_STAMP_ONLY:-0}" = 1 ] && [ -f "$product" ]; then
  echo "$digest" > "$stamp"
  echo "flow_stage: $level $stage stamped as up to date"
  exit 0
fi
rm -f "$stamp"

echo "flow_stage: $level $stage on $threads threads"
start=$(date +%s)
case $stage in
  synth) "${orfs[@]}" clean_synth && "${orfs[@]}" do-yosys-canonicalize do-yosys do-1_synth ;;
  floorplan) "${orfs[@]}" clean_floorplan && "${orfs[@]}" do-floorplan ;;
  place) "${orfs[@]}" clean_place && "${orfs[@]}" do-place ;;
  cts) "${orfs[@]}" clean_cts && "${orfs[@]}" do-cts ;;
  grt) rm -f "$results"/5_1_grt* && "${orfs[@]}" do-5_1_grt ;;
  route)
    rm -f "$results"/5_2_* "$results"/5_3_* "$results"/5_route.*
    "${orfs[@]}" do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
    ;;
  finish)
    rm -f "$results"/6_*
    "${orfs[@]}" do-finish do-gds
    ;;
  abstract|views)
    # Write the level's views, one corner a session: with several corners
    # loaded, every view would get the slow corner's clock-to-output
    dir=$work/$stage
    rm -rf "$dir"
    mkdir -p "$dir"
    if [ "$stage" = abstract ]; then
      database=$results/3_place.odb
      spef=()
    else
      database=$results/6_final.odb
      spef=(ABSTRACT_SPEF="$results/6_final.spef")
    fi
    for corner in slow typ fast; do
      libs=$("${orfs[@]}" print-"${corner^^}"_LIB_FILES | sed -n "s/^${corner^^}_LIB_FILES: //p")
      env ABSTRACT_CORNER=$corner ABSTRACT_LIBS="$libs" ABSTRACT_DATABASE="$database" \
        ABSTRACT_SDC="$root/sdc/${level}_func.sdc" ABSTRACT_DIR="$dir" DESIGN_NAME="$level" \
        PLATFORM_DIR="$FLOW_HOME/platforms/ihp-sg13g2" "${spef[@]}" \
        openroad -no_init -no_splash -threads "$threads" -exit "$root/flow/common/abstract.tcl"
    done
    # Give the top's elaborator the partition's ports, from its own view
    yosys -q -p "read_liberty -lib $dir/${level}_slow.lib; write_verilog -blackboxes $dir/${level}_ports.v"
    if [ "$stage" = views ]; then
      cp "$results/6_final.v" "$dir/"
      cp "$results/6_final.gds" "$dir/$level.gds"
      cp "$results/6_final.sdc" "$dir/${level}_routed.sdc"
    fi
    ;;
esac
if [ ! -f "$product" ]; then
  echo "flow_stage: $level $stage ended without $product" >&2
  exit 1
fi
echo "$digest" > "$stamp"
echo "flow_stage: $level $stage done in $(( $(date +%s) - start )) s"
