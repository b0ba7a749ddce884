# ----------------------------------------------------------------------------
# dfp_flow.sdc : implementation constraints, scan controls left free
# ----------------------------------------------------------------------------

# Periods
if {![info exists clk_period]} {
    set clk_period [expr {[info exists ::env(CLK_PERIOD)] ? $::env(CLK_PERIOD) : 13.0}]
}
set pclk_period 40.0
set clocks_asynchronous 1

set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir dfp_clocks.sdc]
source [file join $constraint_dir dfp_interfaces.sdc]

# Test mode
# scan_mode is a static pin that only selects test mode, where both clocks
# run at 40 ns. Held at 0 here, the placer and repair do not chase its path
# through the reset bypass as if it switched at the functional rate; the
# shift mode file times that path at 40 ns at sign-off.
set_case_analysis 0 [get_ports scan_mode]

