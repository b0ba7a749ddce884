# ----------------------------------------------------------------------------
# dfp_sram_derate.sdc : SRAM on-chip variation on the project's views
# ----------------------------------------------------------------------------

# The SRAM is timed on views characterised at each sign-off corner, so it
# takes the on-chip variation of every other cell in place of the wider
# derate that dfp_clocks.sdc gives a typical-only view.
set sram_cells [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early 0.95 -cell_delay $sram_cells
set_timing_derate -late  1.05 -cell_delay $sram_cells
