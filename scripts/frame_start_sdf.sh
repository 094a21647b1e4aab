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
    SS|FF) ;;
    *)     fail "usage: scripts/frame_start_sdf.sh SS|FF DATABASE [OUT]" ;;
esac
[ -f "$design" ] || fail "missing database $design"
[ "$parasitics" = none ] || [ -f "$parasitics" ] || fail "missing parasitics $parasitics"
for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rm -rf "$out"

# ----------------------------------------------------------------------
# Netlist, SDF and models
# ----------------------------------------------------------------------

source scripts/sdf_prepare.sh
start=$(date +%s)
sdf_prepare "$corner" "$design" "$parasitics" "$out"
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
