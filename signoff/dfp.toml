# ----------------------------------------------------------------------------
# dfp.toml : sign-off configuration of the base revision at 13.0 ns
# ----------------------------------------------------------------------------

include = "signoff/dfp.limits.toml"
design  = "design.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
