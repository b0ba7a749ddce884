# ----------------------------------------------------------------------------
# dfp.toml : sign-off configuration of the base revision at 13.0 ns
# ----------------------------------------------------------------------------

# Supply feed points at the met5 strap ends, checked against the layout by
# make final
include = ["signoff/dfp.limits.toml", "signoff/dfp.supplies.toml"]
design  = "design.json"

[files]
synth = "build/dfp/synth/dfp.v"
def   = "build/dfp/flow/results/sky130hd/dfp/base/6_final.def"
gds   = "build/dfp/flow/results/sky130hd/dfp/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/dfp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dfp_shift.sdc"]

# Memories
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/dfp/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[[timing.macro_pin]]
name   = ["*.u_macro/addr0[*]", "*.u_macro/addr1[*]", "*.u_macro/din0[*]", "*.u_macro/wmask0[*]", "*.u_macro/csb0", "*.u_macro/csb1", "*.u_macro/web0"]
reason = "the SRAM view limits input slew to 0.04 ns, which no cell meets; these pins are held to the SDC's 1.0 ns instead"

# Scan
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
