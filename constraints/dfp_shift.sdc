# ----------------------------------------------------------------------------
# dfp_shift.sdc : scan shift mode constraints
# ----------------------------------------------------------------------------

# Periods
set clk_period  40.0
set pclk_period 40.0

# The tester drives clk and pclk in phase during shift, and chains cross
# between them only through lockup latches, so the two are timed together.
set clocks_asynchronous 0

set constraint_dir [file dirname [file normalize [info script]]]
source [file join $constraint_dir dfp_clocks.sdc]

# Shift mode selects the scan path of every flop and opens the clock gates
set_case_analysis 1 [get_ports scan_en]
# Shift mode takes every reset straight from its pin
set_case_analysis 1 [get_ports scan_mode]

source [file join $constraint_dir dfp_interfaces.sdc]
