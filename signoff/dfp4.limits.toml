# Depth fusion processor, four-bank derivative (level dfp4): limits from the specification

kind = "block"
kit  = "sky130hd"
cells = 90000                       # ceiling: twice the 45,100 cells that four banks gave at first synthesis

[limits]
ir_drop_pct = 3                     # per rail, with 8 mW per active SRAM

[timing]
max_delay_ns = 12.5                 # crossings and asynchronous inputs

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 13.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name           = "pclk"
modes          = ["func", "shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.4]

# Port budgets by interface
[[timing.port]]
name     = "tdc_*"
modes    = ["func", "shift"]
input_ns = [0.0, 5.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "depth_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

[[timing.port]]
name      = "apb_*"
modes     = ["func", "shift"]
input_ns  = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20.0

[[timing.port]]
name       = "scan_*"
modes      = ["func", "shift"]
input_pct  = [0.0, 25.0]
output_pct = [0.0, 25.0]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 20.0

[[timing.port]]
name   = "*"                        # clocks and resets
modes  = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

[power]
corner = "ss_100C_1v60"             # IR drop is a slow-corner target
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0

# Throughput
[[goal]]
figure = "bench_row_cycles"         # one row of 128 pixels at one pixel every two cycles
max    = 256

[[goal]]
figure = "bench_accept_pct"         # every bank offered one event every cycle
min    = 100

# Outline fixed at its first synthesis: 2,971.14 x 1,857.76 um, 45% utilization
[[goal]]
figure = "die_area_um2"
min    = 5519400
max    = 5519900
