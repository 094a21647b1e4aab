#!/usr/bin/env bash
# ----------------------------------------------------------------------
# reset_race.sh
# Gate-level sweep of a core reset across APB edges
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/reset-race}
design=${RACE_DESIGN:-build/source/design.json}
tb=${RACE_TB:-build/source/tb/reset_race_tb.v}
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "RESET RACE FAIL missing tool $tool"; exit 1; }
done
[ -f "$design" ] || { echo "RESET RACE FAIL missing $design"; exit 1; }
[ -f "$tb" ] || { echo "RESET RACE FAIL missing $tb"; exit 1; }

# Datapath blocks are cut out and their outputs tied to 0. They hold no
# part of the APB handshake, and the gate-level run stays short. The
# reset synchronizers, clock muxes, the top's own logic and apb_regs stay.
cut="time_base rotator cordic_vector tone_ingest ltf_buffer estimator_lane estimator mac32 reciprocal
     peer_tracker nco delay_line precomp sram_sp_256x64 sram_2p_64x64 sram_dp_128x64"
blackbox=""
remove=""
for module in $cut; do
    blackbox="$blackbox --blackboxed-module $module"
    remove="$remove bonny_jta/t:$module"
done

# Generic gates and three flop types, for which the bench has models
models=$(ls rtl/models/*.sv | tr "\n" " ")
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design")
yosys -q -l "$out/yosys.log" -p "
    read_slang $models $files --top bonny_jta --ignore-assertions $blackbox
    hierarchy -top bonny_jta
    delete $remove
    proc
    setundef -zero -undriven
    flatten
    synth -top bonny_jta -flatten
    dfflegalize -cell \$_DFF_P_ 01 -cell \$_DFF_PN0_ 01 -cell \$_DFF_PN1_ 01
    abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT,MUX
    opt_clean
    stat
    write_verilog -noattr -noexpr $out/bonny_jta_gates.v" \
    || { echo "RESET RACE FAIL synthesis"; exit 1; }

iverilog -g2012 -o "$out/reset_race.vvp" -s reset_race_tb "$tb" "$out/bonny_jta_gates.v" \
    2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "RESET RACE FAIL compile"; exit 1; }

timeout 600 vvp -n "$out/reset_race.vvp" > "$out/reset_race.log" 2>&1 || true
grep '^RACE FAIL' "$out/reset_race.log" | head -n 20 || true
grep '^RACE [0-9]' "$out/reset_race.log" || true
grep -q '^RESET RACE PASS$' "$out/reset_race.log" || { echo "RESET RACE FAIL see $out/reset_race.log"; exit 1; }
echo "RESET RACE PASS"
