# ----------------------------------------------------------------------------
# dfp_sram_derate.sdc : SRAM on-chip variation on its corner views
# ----------------------------------------------------------------------------

# Read after the functional mode's constraints. The project's SRAM views are
# characterised at each corner, so the macro takes the 5% of every other cell
# in place of the 10% set for the kit's typical-only view.
set sram_cells [get_lib_cells -quiet */sky130_sram_1kbyte_1rw1r_32x256_8]
if {[llength $sram_cells] == 0} {
    error "dfp_sram_derate.sdc: no Liberty cell sky130_sram_1kbyte_1rw1r_32x256_8 is loaded"
}
set_timing_derate -early 0.95 -cell_delay $sram_cells
set_timing_derate -late  1.05 -cell_delay $sram_cells
