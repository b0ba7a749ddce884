# ----------------------------------------------------------------------------
# dfp_interfaces.sdc : drivers, loads, port budgets and crossings
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set clk_outside  [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# TDC events
set tdc_inputs [get_ports {tdc_valid[*] tdc_column[*] tdc_time[*] tdc_period[*] tdc_row_start tdc_row_end tdc_row[*]}]
set_input_delay {*}$clk_outside -max 5.0 $tdc_inputs
set_input_delay {*}$clk_outside -min 0.0 $tdc_inputs

# Depth stream
set depth_outputs [get_ports {depth_valid depth_data[*]}]
set_input_delay  {*}$clk_outside -max 6.0 [get_ports depth_ready]
set_input_delay  {*}$clk_outside -min 0.0 [get_ports depth_ready]
set_output_delay {*}$clk_outside -max 6.0 $depth_outputs
set_output_delay {*}$clk_outside -min 0.0 $depth_outputs

# APB
set apb_inputs  [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$pclk_outside -max 18.0 $apb_inputs
set_input_delay  {*}$pclk_outside -min 0.0  $apb_inputs
set_output_delay {*}$pclk_outside -max 18.0 $apb_outputs
set_output_delay {*}$pclk_outside -min 0.0  $apb_outputs

# Scan
set scan_budget  [expr {0.25 * $clk_period}]
set scan_inputs  [get_ports {scan_en scan_mode scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_input_delay  {*}$clk_outside -max $scan_budget $scan_inputs
set_input_delay  {*}$clk_outside -min 0.0          $scan_inputs
set_output_delay {*}$clk_outside -max $scan_budget $scan_outputs
set_output_delay {*}$clk_outside -min 0.0          $scan_outputs

# Every chain starts and ends on a clk flop (the stitch refuses any other
# order), so the scan ports are timed against clk alone.

# Slew limit
# The SRAM view's 0.04 ns limit on its inputs is met by no cell, so the
# run-time copy of the view drops it and this limit holds at the SRAM pins.
set_max_transition 1.0 [current_design]

# Crossings and asynchronous inputs
# The bound belongs to the level and holds in both modes: 12.5 ns for the
# released levels and 10.0 ns for dfp100 (CROSSING_LIMIT). It is not the
# mode's period, which is 40 ns in shift.
if {![info exists crossing_limit]} {
    set crossing_limit [expr {[info exists ::env(CROSSING_LIMIT)] ? $::env(CROSSING_LIMIT) : 12.5}]
}

if {$clocks_asynchronous} {
    # clk and pclk are asynchronous, and every crossing ends in a two-flop
    # synchronizer or in data held until a synchronized toggle, so only the
    # wire and logic delay from clk to pclk is bounded.
    set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
    # Hold across the asynchronous clk to pclk crossing has no meaning
    set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
    # The same bound from pclk to clk, for the same synchronizers and held data
    set_max_delay $crossing_limit -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
    # Hold across the asynchronous pclk to clk crossing has no meaning
    set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
} else {
    # In shift the tester drives clk and pclk in phase, and a chain enters
    # the other clock only through a lockup latch that opens while the
    # launching clock is low. Setup and hold between the clocks are both
    # timed here, so the latches and any path that bypasses them are seen.
    #
    # The functional crossings are idle in shift: scan_en selects the scan
    # input of every flop, so the D pins below load nothing while the chains
    # shift. Each is excluded from hold alone, from its held registers to
    # its readers' D pins; the chain hops (SCD pins), the lockup latches and
    # the scan ports stay timed.
    # APB address, write data and direction, held on the pclk side, into
    # the register file
    set_false_path -hold -from [get_cells {u_apb_bridge.reg_addr* u_apb_bridge.reg_wdata* u_apb_bridge.reg_write*}] \
        -to [get_pins u_regs.*/D]
    # The request level into the first stage of its clk synchronizer
    set_false_path -hold -from [get_cells u_apb_bridge.reg_req*] -to [get_pins u_regs.u_request_sync.first_stage*/D]
    # Read data and error, held on the clk side, into the APB response
    set_false_path -hold -from [get_cells {u_regs.reg_rdata* u_regs.reg_error*}] -to [get_pins u_apb_bridge.*/D]
    # The acknowledge level into the first stage of its pclk synchronizer
    set_false_path -hold -from [get_cells u_regs.reg_ack*] -to [get_pins u_apb_bridge.u_ack_sync.first_stage*/D]
}

# rst_n and presetn assert asynchronously and are released through reset
# synchronizers, so only their delay to the registers is bounded.
set_max_delay $crossing_limit -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Hold from the asynchronous reset pins has no meaning
set_false_path -hold -from [get_ports {rst_n presetn}]
