#!/usr/bin/env bash
# ----------------------------------------------------------------------
# alias_sdf.sh
# ERRORS_RC clear edge of the routed netlist with SDF
# ----------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
    echo "$*"
    echo "ALIAS SDF FAIL"
    exit 1
}

toggle_delay=0
if [ "${1:-}" = "--toggle-delay" ]; then
    toggle_delay=${2:-}
    shift 2
    [[ "$toggle_delay" =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "--toggle-delay takes a delay in ns"
fi
corner=${1:-}
design=${2:-}
out=${3:-build/alias_sdf/$corner}
parasitics=${ALIAS_SPEF:-$(dirname "$design")/6_final.spef}
time_limit=${ALIAS_TIMEOUT:-3600}
flow_home=${FLOW_HOME:-/opt/orfs/flow}

case "$corner" in
    SS|FF) ;;
    *)     fail "usage: scripts/alias_sdf.sh [--toggle-delay NS] SS|FF DATABASE [OUT]" ;;
esac
[ -f "$design" ] || fail "missing database $design"
[ "$parasitics" = none ] || [ -f "$parasitics" ] || fail "missing parasitics $parasitics"
for tool in openroad python3 iverilog vvp timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rm -rf "$out"
echo "database $design, parasitics $parasitics, corner $corner"

# ----------------------------------------------------------------------
# Netlist, SDF and models
# ----------------------------------------------------------------------

source scripts/sdf_prepare.sh
start=$(date +%s)
sdf_prepare "$corner" "$design" "$parasitics" "$out"

# A toggle delay is the bad case, in which the clear must move past C5
python3 scripts/toggle_path.py "$out/bonny_jta_$corner.v" "$out/instances.txt" "$out/delays.sdf" \
    --models "$out"/cells/*.v "$out"/models/*.sv --add "$toggle_delay" > "$out/toggle_path.log" 2>&1 \
    || { cat "$out/toggle_path.log"; fail "toggle path not found"; }
cat "$out/toggle_path.log"
prepared=$(date +%s)

# ----------------------------------------------------------------------
# Compile and run
# ----------------------------------------------------------------------

timeout 1800 iverilog -g2012 -gspecify -o "$out/alias_sdf.vvp" -s alias_sdf_tb \
    tb/alias_sdf_tb.sv "$out"/cells/*.v "$out"/models/*.sv "$out/netlist.v" \
    > "$out/compile.log" 2>&1 || { grep -v "Timing checks are not supported" "$out/compile.log" | tail -n 20; fail "compile"; }
compiled=$(date +%s)

timeout "$time_limit" vvp -n "$out/alias_sdf.vvp" +sdf_file="$out/delays.sdf" ${ALIAS_PHASES:+"+phases=$ALIAS_PHASES"} \
    > "$out/alias_sdf.log" 2>&1
status=$?
finished=$(date +%s)
grep "^phase\|^late capture\|^no phase\|^output delays\|failed\|not taken\|breaking tone\|^ERRORS_RC\|SDF delays\|time-out" "$out/alias_sdf.log"
grep "SDF ERROR\|SDF WARNING" "$out/alias_sdf.log" | head -n 5
echo "times: netlist and SDF $((prepared - start)) s, compile $((compiled - prepared)) s, simulation $((finished - compiled)) s"
[ $status -ne 124 ] || fail "time-out after $time_limit s"
[ $status -eq 0 ] || fail "simulator exit $status, see $out/alias_sdf.log"
! grep -q "SDF ERROR" "$out/alias_sdf.log" || fail "SDF not annotated, see $out/alias_sdf.log"

# Every phase must have given one line, and the bench its verdict
phases=$(grep -c "^phase [0-9]* ps: " "$out/alias_sdf.log")
expected=${ALIAS_PHASES:-40}
[ "$phases" -eq "$expected" ] || fail "$phases phase lines for $expected phases"
grep -q "^ALIAS SDF PASS$" "$out/alias_sdf.log" || fail "see $out/alias_sdf.log"
echo "ALIAS SDF PASS"
