# ----------------------------------------------------------------------
# region_root_sink.tcl
# One spine register hung on the clk_core root
# ----------------------------------------------------------------------

set block    [ord::get_db_block]
set root     [[[$block findInst u_clock_mux_core/u_mux] findITerm Y] getNet]
set register [sta::sta_to_db_inst [get_cells {u_ltf_buffer/g_chain[0].g_bank[1].enable$_DFF_P_}]]
set clock    [$register findITerm CLK]
$clock disconnect
$clock connect $root
