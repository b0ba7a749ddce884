# ----------------------------------------------------------------------------
# flow_unmatched.sdc : flow constraints plus one port that does not exist
# ----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] .. .. constraints dfp_flow.sdc]

# Names a port that the design lacks, so the flow checks must fail
set_input_delay 1.0 -clock clk [get_ports tdc_missing]
