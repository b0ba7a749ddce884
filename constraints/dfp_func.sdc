# ----------------------------------------------------------------------------
# dfp_func.sdc : functional mode constraints
# ----------------------------------------------------------------------------

# Periods
if {![info exists clk_period]} {
    set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 13.0}]
}
set pclk_period 40.0
set clocks_asynchronous 1

set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir dfp_clocks.sdc]

# Functional mode holds scan shift off
set_case_analysis 0 [get_ports scan_en]
# Functional mode holds the scan-mode reset bypass off
set_case_analysis 0 [get_ports scan_mode]

source [file join $constraint_dir dfp_interfaces.sdc]
