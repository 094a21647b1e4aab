#!/usr/bin/env bash
# ----------------------------------------------------------------------
# frame_start_sdf.sh
# Frame start of the routed netlist with SDF
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "$*"
    echo "FRAME START FAIL"
    exit 1
}

corner=${1:-}
design=${2:-}
out=${3:-build/frame_sdf/$corner}
parasitics=${FRAME_SPEF:-$(dirname "$design")/6_final.spef}
frames=${FRAME_FRAMES:-16}
time_limit=${FRAME_TIMEOUT:-14400}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

case "$corner" in
    SS) pick=max ;;
    FF) pick=min ;;
    *)  fail "usage: scripts/frame_start_sdf.sh SS|FF DATABASE [OUT]" ;;
esac
[ -f "$design" ] || fail "missing database $design"
[ "$parasitics" = none ] || [ -f "$parasitics" ] || fail "missing parasitics $parasitics"
for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rm -rf "$out"
mkdir -p "$out/cells" "$out/models"

# ----------------------------------------------------------------------
# Netlist and SDF
# ----------------------------------------------------------------------

start=$(date +%s)
FRAME_CORNER=$corner FRAME_DB=$design FRAME_SPEF=$parasitics FRAME_OUT=$out FLOW_HOME=$flow_home \
    timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/frame_start_sdf.tcl \
    > "$out/sdf.log" 2>&1 || { tail -n 5 "$out/sdf.log"; fail "netlist and SDF not written"; }
grep -q "^netlist and SDF written" "$out/sdf.log" || fail "netlist and SDF not written, see $out/sdf.log"

# ----------------------------------------------------------------------
# Cell and macro models
# ----------------------------------------------------------------------

# The kit's models are RVT only. The netlist holds LVT and SLVT cells,
# which have the same functions and pins, so each model file is copied
# under both suffixes. The copies take a 1 ps precision, because the SDF
# resolves single picoseconds.
stdcell=$flow_home/platforms/asap7/verilog/stdcell
ls "$stdcell"/asap7sc7p5t_*_RVT_*.v >/dev/null 2>&1 || fail "no cell models in $stdcell"
for model in "$stdcell"/asap7sc7p5t_*_RVT_*.v; do
    for vt in L SL; do
        sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" -e 's#`timescale 1ns/10ps#`timescale 1ns/1ps#' \
            "$model" > "$out/cells/$(basename "$model" .v)_$vt.v" || fail "cell models"
    done
done

# The macro models read without delay. Their read data leaves after the
# 218 ps clock-to-output of the macros' Liberty instead, so that a
# register on a later clock than the macro does not take the new word.
for model in rtl/models/fake*.sv; do
    sed -E 's/(rd_out|rdata_out) <= /\1 <= #0.218 /' "$model" > "$out/models/$(basename "$model")" || fail "macro models"
    grep -q "#0.218" "$out/models/$(basename "$model")" || fail "no read delay added to $model"
done

python3 scripts/frame_start_netlist.py "$out/bonny_jta_$corner.v" "$out/bonny_jta_$corner.sdf" \
    "$out/netlist.v" "$out/delays.sdf" --pick $pick --models "$out"/cells/*.v "$out"/models/*.sv \
    --skip fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64 || fail "netlist and SDF not rewritten"
prepared=$(date +%s)

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

timeout 1800 iverilog -g2012 -gspecify -o "$out/frame_start.vvp" -s frame_start_tb \
    tb/frame_start_tb.sv "$out"/cells/*.v "$out"/models/*.sv "$out/netlist.v" \
    > "$out/compile.log" 2>&1 || { grep -v "Timing checks are not supported" "$out/compile.log" | tail -n 20; fail "compile"; }
compiled=$(date +%s)

timeout "$time_limit" vvp -n "$out/frame_start.vvp" +sdf_file="$out/delays.sdf" +frames="$frames" \
    > "$out/frame_start.log" 2>&1
status=$?
finished=$(date +%s)
grep "^frame\|^frames\|^output delays\|failed\|not seen\|time-out" "$out/frame_start.log"
grep "SDF ERROR\|SDF WARNING" "$out/frame_start.log" | head -n 5
echo "times: netlist and SDF $((prepared - start)) s, compile $((compiled - prepared)) s, simulation $((finished - compiled)) s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/frame_start.log"
! grep -q "SDF ERROR" "$out/frame_start.log" || fail "SDF not annotated, see $out/frame_start.log"
grep -q "^FRAME START PASS$" "$out/frame_start.log" || fail "see $out/frame_start.log"
echo "FRAME START PASS"
