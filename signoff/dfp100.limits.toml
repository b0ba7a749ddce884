# Depth fusion processor, 100 MHz speed grade (level dfp100): limits from the specification

kind = "block"
kit  = "sky130hd"
cells = 76000                       # ceiling: twice the planned 38,000, as for dfp

[limits]
ir_drop_pct = 3                     # per rail, with 10.4 mW per active SRAM

[timing]
max_delay_ns = 10.0                 # crossings and asynchronous inputs, in both modes

# Clocks by mode
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 10.0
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
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 10.4   # 8 mW at 76.9 MHz, scaled to 100 MHz

# Throughput
[[goal]]
figure = "bench_row_cycles"         # one row of 128 pixels at one pixel every two cycles
max    = 256

[[goal]]
figure = "bench_accept_pct"         # every bank offered one event every cycle
min    = 100

# Outline of dfp, so that the speed grade drops into its place: 2,400.28 x 1,501.44 um (5,174 sites by 544 rows in the core)
[[goal]]
figure = "die_area_um2"
min    = 3603600
max    = 3604200
