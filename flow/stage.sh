#!/usr/bin/env bash
# ----------------------------------------------------------------------
# stage.sh
# Run one flow stage when its inputs change
# ----------------------------------------------------------------------
#
# Usage: flow/stage.sh STAGE [INPUT_FILE...]
# ORFS_MAKE holds the ORFS make command, FLOW_WORK the work folder.

set -euo pipefail

stage=$1
shift
results=$FLOW_WORK/results/asap7/bonny_jta/base

case $stage in
  synth)     previous="";        sections="Design Corners Synthesis"; targets="do-yosys-canonicalize do-yosys do-1_synth" ;;
  floorplan) previous=synth;     sections="Floorplan";                targets="do-floorplan" ;;
  place)     previous=floorplan; sections="Placement Routing";        targets="do-place" ;;
  cts)       previous=place;     sections="Clock tree";               targets="do-cts" ;;
  grt)       previous=cts;       sections="Global route";             targets="do-grt" ;;
  route)     previous=grt;       sections="Detailed route";           targets="do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" ;;
  eco)       previous=route;     sections="ECO";                      targets="run RUN_SCRIPT=$PWD/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc" ;;
  final)     previous=eco;       sections="Finishing";                targets="do-finish do-gds" ;;
  *)         echo "stage.sh: unknown stage $stage" >&2; exit 2 ;;
esac

# Settings of this stage only, cut from the ruled sections of config.mk
settings=$(awk -v wanted=" $sections " '
  /^# -{20,}/ { rule = !rule; next }
  rule        { title = $2; next }
  index(wanted, " " title " ") { print }
' flow/config.mk)

# Content hash of the inputs, never their dates
hash=$(
  {
    echo "$stage"
    [ -z "$previous" ] || cat "$FLOW_WORK/$previous.hash"
    echo "$settings"
    echo "$ORFS_MAKE"
    openroad -version
    yosys -V
    for file in "$@"; do
      echo "$file"
      cat "$file"
    done
  } | sha256sum | cut -d' ' -f1
)

stamp=$FLOW_WORK/$stage.hash
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
  echo "$stage: inputs unchanged, kept $(ls "$FLOW_WORK"/$stage.* | tr '\n' ' ')"
  exit 0
fi

rm -f "$stamp"
start=$(date +%s)

# Synthesis copies the SDC once, so later stages take it afresh
if [ "$stage" = floorplan ]; then
  cp constraints/bonny_jta.flow.sdc "$results/1_synth.sdc"
fi
# The ECO stage leaves its repaired database where detailed routing reads
# the global route, so the route stage takes the global route back first
if [ "$stage" = route ]; then
  cp "$FLOW_WORK/grt.odb" "$results/5_1_grt.odb"
fi
eval "$ORFS_MAKE $targets"

# The scan swap replaces every flop, which empties the exceptions that
# name flop pins in the SDC that the floorplan writes back, so later
# stages read the project's SDC again
if [ "$stage" = floorplan ]; then
  cp constraints/bonny_jta.flow.sdc "$results/2_1_floorplan.sdc"
  cp constraints/bonny_jta.flow.sdc "$results/2_floorplan.sdc"
fi

# Stage databases under stable names
case $stage in
  synth)
    cp "$results/1_2_yosys.v" "$results/1_synth.v"
    cp "$results/1_2_yosys.v" "$FLOW_WORK/synth.v"
    cp "$results/1_synth.odb" "$FLOW_WORK/synth.odb" ;;
  floorplan)
    cp "$results/2_floorplan.odb" "$FLOW_WORK/floorplan.odb" ;;
  place)
    cp "$results/3_place.odb" "$FLOW_WORK/placed.odb"
    cp "$results/3_place.sdc" "$FLOW_WORK/placed.sdc" ;;
  cts)
    cp "$results/4_cts.odb" "$FLOW_WORK/cts.odb" ;;
  grt)
    cp "$results/5_1_grt.odb" "$FLOW_WORK/grt.odb" ;;
  route)
    cp "$results/5_route.odb" "$FLOW_WORK/routed.odb" ;;
  eco)
    cp "$results/5_route.odb" "$FLOW_WORK/eco.odb" ;;
  final)
    cp "$results/6_final.odb" "$FLOW_WORK/final.odb" ;;
esac

echo "$hash" > "$stamp"
echo "$stage: done in $(( $(date +%s) - start )) s"
