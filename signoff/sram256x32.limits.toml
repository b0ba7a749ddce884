# 256 x 32 SRAM timing views (sky130_sram_1kbyte_1rw1r_32x256_8): limits from the specification

kind = "models"
kit  = "sky130"

# Sign-off corners of every product
[[corner]]
name    = "ss_100C_1v60"
process = "ss"
vdd     = 1.60
temp    = 100

[[corner]]
name    = "tt_025C_1v80"
process = "tt"
vdd     = 1.80
temp    = 25

[[corner]]
name    = "ff_n40C_1v95"
process = "ff"
vdd     = 1.95
temp    = -40
