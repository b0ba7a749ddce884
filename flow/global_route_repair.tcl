# ----------------------------------------------------------------------------
# global_route_repair.tcl : scan-mode reset paths, then antennas
# ----------------------------------------------------------------------------

# Reset paths of scan mode
# The flow holds scan_mode at 0, so rst_n and presetn through the reset
# bypass muxes escape every earlier repair, while sign-off holds them to the
# same 12.5 ns bound in shift mode. They are repaired here with scan_mode at
# 1, with a margin for the estimate. Hold is then repaired again in the
# functional case, since the new buffers and sizes also touch those paths.
set_case_analysis 1 [get_ports scan_mode]
estimate_parasitics -global_routing
report_checks -from [get_ports {rst_n presetn}] -format end -group_path_count 5

global_route -start_incremental
if {[info exists ::env(CLOCK_TRIM)]} {
    set_case_analysis 0 [get_ports scan_mode]
    source [file join [file dirname [info script]] clock_trim.tcl]
    set_case_analysis 1 [get_ports scan_mode]
}
repair_timing -setup -setup_margin 0.3 -skip_size_down -verbose
set_case_analysis 0 [get_ports scan_mode]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
set_case_analysis 1 [get_ports scan_mode]
report_checks -from [get_ports {rst_n presetn}] -format end -group_path_count 5
set_case_analysis 0 [get_ports scan_mode]

# Antenna diodes, 30% under each ratio
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
