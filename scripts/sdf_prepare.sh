# ----------------------------------------------------------------------
# sdf_prepare.sh
# Routed netlist, SDF and models for Icarus
# ----------------------------------------------------------------------

# Sourced by the SDF simulations, which define fail() and flow_home.
# Arguments: corner (SS or FF), database, parasitics (or none), folder.
sdf_prepare() {
    local corner=$1 design=$2 parasitics=$3 out=$4 pick

    case "$corner" in
        SS) pick=max ;;
        FF) pick=min ;;
        *)  fail "unknown corner $corner" ;;
    esac
    mkdir -p "$out/cells" "$out/models"

    # ------------------------------------------------------------------
    # Netlist and SDF
    # ------------------------------------------------------------------

    FRAME_CORNER=$corner FRAME_DB=$design FRAME_SPEF=$parasitics FRAME_OUT=$out FLOW_HOME=$flow_home \
        timeout 1800 openroad -no_init -no_splash -exit -threads 1 scripts/frame_start_sdf.tcl \
        < /dev/null > "$out/sdf.log" 2>&1 || { tail -n 5 "$out/sdf.log"; fail "netlist and SDF not written"; }
    grep -q "^netlist and SDF written" "$out/sdf.log" || fail "netlist and SDF not written, see $out/sdf.log"

    # ------------------------------------------------------------------
    # Cell and macro models
    # ------------------------------------------------------------------

    # The kit's models are RVT only. The netlist holds LVT and SLVT cells,
    # which have the same functions and pins, so each model file is copied
    # under both suffixes. The copies take a 1 ps precision, because the SDF
    # resolves single picoseconds.
    local stdcell=$flow_home/platforms/asap7/verilog/stdcell model vt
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
}
