# ----------------------------------------------------------------------
# bonny_jta.common.toml
# Modes, macros, scan and crossings of every variant
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/bonny_jta.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bonny_jta.shift.sdc"]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

# ----------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "APB accesses are word aligned, so the two low address bits are not decoded"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

[[inserted]]
hold   = { scan_mode = 0, scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flops are swapped for scan flops after floorplan and the chains are stitched after placement"

# ----------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.ack_toggle", "u_apb_regs.request_toggle", "u_precomp.read_gray",
          "u_precomp.start_toggle", "u_precomp.write_gray", "u_precomp.late_toggle",
          "u_precomp.underrun_toggle"]
reason = "APB request and acknowledge toggles, the start toggle, the late and underrun toggles and the Gray-coded delay-line pointers, each into a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_precomp.tx_parity"]
stages = 3
reason = "clk_tx parity, which changes at every clk_tx edge, into the sync_3ff whose first stage time-stamps it; the path is bounded both ways in the functional constraints"

[[crossing]]
scheme = "reset"
from   = ["rst_core_n"]
to     = ["u_reset_sync_core.stage1", "u_reset_sync_core.stage2", "u_reset_sync_core_in_apb.stage1",
          "u_reset_sync_core_in_apb.stage2", "u_reset_sync_core_in_tx.stage1", "u_reset_sync_core_in_tx.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized in each domain that the core reset clears"

[[crossing]]
scheme = "reset"
from   = ["rst_tx_n"]
to     = ["u_reset_sync_tx.stage1", "u_reset_sync_tx.stage2", "u_reset_sync_tx_in_core.stage1",
          "u_reset_sync_tx_in_core.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized in clk_tx and in clk_core for the delay lines"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_reset_sync_apb.stage1", "u_reset_sync_apb.stage2", "u_reset_sync_apb_in_core.stage1",
          "u_reset_sync_apb_in_core.stage2"]
modes  = ["func"]
reason = "asynchronous assertion, release synchronized in pclk and in clk_core for the APB handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.request_addr", "u_apb_regs.request_write", "u_apb_regs.request_data"]
to     = ["u_apb_regs.access_addr", "u_apb_regs.access_write", "u_apb_regs.sign_wr_data",
          "u_apb_regs.sign_wr_index"]
reason = "held in pclk while the request toggle passes its synchronizer, and taken in clk_core on the synchronized toggle; sign_wr_index is the name that synthesis gives the low six bits of access_addr, which drive that output"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.read_data_core"]
to     = ["u_apb_regs.prdata"]
reason = "held in clk_core while the acknowledge toggle passes its synchronizer, and taken in pclk on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_precomp.start_issue", "u_precomp.start_shift", "u_precomp.start_late"]
to     = ["u_precomp.pending_issue", "u_precomp.pending_shift", "u_precomp.pending_late"]
reason = "start request held in clk_core from its toggle until its frame has started, and taken in clk_tx on the synchronized toggle"
