#!/usr/bin/env bash
# ----------------------------------------------------------------------
# xcheck.sh
# Four-state Icarus reset check of the elaborated RTL
# ----------------------------------------------------------------------
set -euo pipefail
cd "$(dirname "$0")/.."

out=${1:-build/xcheck}
tb=${XCHECK_TB:-tb/xcheck_tb.v}
mkdir -p "$out"

for tool in yosys iverilog vvp python3; do
    command -v "$tool" >/dev/null || { echo "XCHECK FAIL missing tool $tool"; exit 1; }
done

# Elaborate with Yosys, since Icarus reads only part of SystemVerilog
# Macro and kit-cell models are elaborated with the design
files=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "${XCHECK_DESIGN:-design.json}")
models=$(ls rtl/models/*.sv | tr '\n' ' ')
yosys -q -l "$out/yosys.log" -p "read_slang $models $files --top bonny_jta --ignore-assertions; hierarchy -top bonny_jta; proc; flatten; opt_clean; write_verilog -noattr $out/bonny_jta_elab.v" \
    || { echo "XCHECK FAIL elaboration"; exit 1; }

iverilog -g2012 ${XCHECK_DEFINES:-} -o "$out/xcheck.vvp" -s xcheck_tb "$tb" "$out/bonny_jta_elab.v" \
    2> "$out/iverilog.log" || { cat "$out/iverilog.log"; echo "XCHECK FAIL compile"; exit 1; }

timeout 600 vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || true
tail -n 12 "$out/xcheck.log"
grep -q '^XCHECK PASS$' "$out/xcheck.log" || { echo "XCHECK FAIL see $out/xcheck.log"; exit 1; }
