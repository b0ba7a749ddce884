# ----------------------------------------------------------------------------
# stage_report.tcl : setup and hold slack of a saved stage at both corners
# ----------------------------------------------------------------------------

# Corners
define_corners slow fast
read_liberty -corner slow $::env(SLOW_CELL_LIB)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(FAST_CELL_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# Design
read_db $::env(STAGE_DB)
set clock_tree_built $::env(CLOCK_TREE_BUILT)
set ::clock_tree_built $clock_tree_built
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$::env(PARASITICS) eq "global_route"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Figures
foreach corner {slow fast} {
    puts [format "corner %-4s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $corner \
        [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
}

if {[info exists ::env(STAGE_PATHS)] && $::env(STAGE_PATHS)} {
    report_checks -path_delay max -corner slow -format full_clock_expanded -fields {fanout cap slew}
}
