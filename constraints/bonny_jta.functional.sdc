# ----------------------------------------------------------------------
# bonny_jta.functional.sdc
# Functional port budgets and crossings
# ----------------------------------------------------------------------

# Port delays count from the clock at the block pin, as the PHY's budgets
# assume, so every nanosecond of insertion delay comes out of them

# ----------------------------------------------------------------------
# clk_core ports
# ----------------------------------------------------------------------

# Tone ingest
set tone_inputs  [get_ports {tone_valid tone_data[*] tone_index[*] tone_peer[*]}]
set tone_outputs [get_ports tone_ready]
set_input_delay  -clock clk_core -max 450 $tone_inputs
set_input_delay  -clock clk_core -min 0   $tone_inputs
set_output_delay -clock clk_core -max 450 $tone_outputs
set_output_delay -clock clk_core -min 0   $tone_outputs

# Transmit
set tx_inputs  [get_ports {tx_valid tx_last tx_data[*] tx_start_valid tx_start_time[*]}]
set tx_outputs [get_ports {tx_ready tx_start_ready tx_time[*]}]
set_input_delay  -clock clk_core -max 400 $tx_inputs
set_input_delay  -clock clk_core -min 0   $tx_inputs
set_output_delay -clock clk_core -max 400 $tx_outputs
set_output_delay -clock clk_core -min 0   $tx_outputs

# ----------------------------------------------------------------------
# clk_tx ports
# ----------------------------------------------------------------------

# DAC
set dac_outputs [get_ports {dac_valid dac_data[*]}]
set_output_delay -clock clk_tx -max 1700 $dac_outputs
set_output_delay -clock clk_tx -min 0    $dac_outputs

# ----------------------------------------------------------------------
# pclk ports
# ----------------------------------------------------------------------

# APB
set apb_inputs  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_input_delay  -clock pclk -max 4000 $apb_inputs
set_input_delay  -clock pclk -min 0    $apb_inputs
set_output_delay -clock pclk -max 4000 $apb_outputs
set_output_delay -clock pclk -min 0    $apb_outputs

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

# First stages of the sync_2ff synchronizers. The reset_sync flops also
# carry the name stage1 and are told apart by their cell. The stamped
# synchronizer is bounded on its own below.
set sync_cells [get_cells -hierarchical -filter "ref_name !~ DFFASRHQN* && full_name !~ */u_sync_tx_parity/*" */stage1*]
set sync_d     [get_pins -of_objects $sync_cells -filter "name == D"]

# Registers that capture data held steady across a synchronized toggle,
# by the clock that captures them
# Synthesis names the low six bits of access_addr after the output that
# they drive (sign_wr_index).
set held_core [get_pins -of_objects [get_cells -hierarchical {*u_apb_regs/access_addr*
                *u_apb_regs/sign_wr_index* *u_apb_regs/access_write* *u_apb_regs/sign_wr_data*}] -filter "name == D"]
set held_apb  [get_pins -of_objects [get_cells -hierarchical *u_apb_regs/prdata*] -filter "name == D"]
set held_tx   [get_pins -of_objects [get_cells -hierarchical {*u_precomp/pending_issue* *u_precomp/pending_shift*
                *u_precomp/pending_late*}] -filter "name == D"]

# Each crossing between the asynchronous clocks is bounded to one clk_core
# period of path delay, without clock latency, and its hold check is
# dropped. The pointers are Gray coded, and held data stays steady while
# its toggle passes the synchronizer.

# pclk to clk_core: request toggle and held request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [concat $sync_d $held_core]
set_false_path -hold -from [get_clocks pclk] -to [concat $sync_d $held_core]

# clk_tx to clk_core: read pointer, late and underrun toggles
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_tx] -to $sync_d
set_false_path -hold -from [get_clocks clk_tx] -to $sync_d

# clk_core to pclk and clk_tx: acknowledge, read data, write pointer,
# start toggle and the held start request
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [concat $sync_d $held_apb $held_tx]
set_false_path -hold -from [get_clocks clk_core] -to [concat $sync_d $held_apb $held_tx]

# clk_tx to clk_core: stamped parity. Its delay enters the frame start, so
# it keeps its clock latency and is held to -137.5 to 262.5 ps from the
# clk_tx pin to the first stage, less the clk_core network latency there.
# The timer adds the 120 ps of clk_core source latency to the capture side,
# which both values take off.
# The bounds name clk_tx as the launch clock, so that the flow's SDC, in
# which scan_clk also reaches both flops, does not hold scan_clk's path to
# them. Only tx_parity drives the first stage's D pin.
set stamp_capture [get_pins -of_objects [get_cells -hierarchical */u_sync_tx_parity/stage1*] -filter "name == D"]
set_max_delay  142.5 -from [get_clocks clk_tx] -to $stamp_capture
set_min_delay -257.5 -from [get_clocks clk_tx] -to $stamp_capture
