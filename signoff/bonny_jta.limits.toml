# ----------------------------------------------------------------------
# bonny_jta.limits.toml
# Bonny-JTA limits from the specification
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling at twice the planned 50,000 cells
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x64     = 2.0
macro_mw.fakeregfile_64x64  = 1.2
macro_mw.fakeregfile_128x64 = 1.2

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_tx"
modes          = ["func"]
period_ns      = 3.125
uncertainty_ns = [0.010, 0.090]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# I/O delays count from the clock at the block pin
[[timing.port]]
name      = ["tone_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]
against   = "pin"

[[timing.port]]
name      = ["tx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
against   = "pin"

[[timing.port]]
name      = ["dac_*"]
modes     = ["func"]
output_ns = [0.0, 1.700]
against   = "pin"

[[timing.port]]
name      = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "pin"

# Every port timed in shift is held to the tester's budget
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
against   = "pin"

[[timing.port]]
name    = ["*"]
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

[[goal]]
figure = "bench_tone_interval_cycles"
max    = 2.0

[[goal]]
figure = "bench_dac_msps"
min    = 640.0

[[goal]]
figure = "bench_max_update_latency_cycles"
max    = 600

# Outline fixed at RTL freeze: die 258.228 x 199.530 um, core at 54% and 1.3:1
[[goal]]
figure = "die_area_um2"
max    = 51525.0
