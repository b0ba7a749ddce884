# ----------------------------------------------------------------------------
# sram256x32.toml : sign-off of the project's SRAM timing views
# ----------------------------------------------------------------------------

include = "signoff/sram256x32.limits.toml"
name    = "sram256x32"

# Views by corner
[[corner]]
name = "ss_100C_1v60"
lib  = ["views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ss_100C_1v60.lib"]

[[corner]]
name = "tt_025C_1v80"
lib  = ["views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib"]

[[corner]]
name = "ff_n40C_1v95"
lib  = ["views/sram/sky130_sram_1kbyte_1rw1r_32x256_8_ff_n40C_1v95.lib"]

# The macro, simulated from its layout extracted with capacitance
[library]
cells      = ["sky130_sram_1kbyte_1rw1r_32x256_8"]
schematic  = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/spice/{cell}.spice"
layout     = "$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/gds/{cell}.gds"
parasitics = "c"

# Committed views against those rebuilt by make sram-views
[[rebuilt]]
committed = "views/sram/*.lib"
built     = "build/char/views/*.lib"
