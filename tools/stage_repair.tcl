# ----------------------------------------------------------------------------
# stage_repair.tcl : repair calls of the SRAM stage on laypnr
# ----------------------------------------------------------------------------

# Setup repair changes only the cells of paths that miss, since a full
# repair before detailed routing resizes thousands of cells on paths that
# meet. No cell of the released layout moves.
proc stage_repair_setup {margin} {
    repair_timing -setup -setup_margin $margin -few_cells -skip_cell_moves -skip_placing_again \
        -skip_last_gasp -skip_buffer_removal -verbose
}

# Only ends that miss the margin are padded
proc stage_repair_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only -skip_cell_moves -skip_placing_again -verbose
}
