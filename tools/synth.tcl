# ----------------------------------------------------------------------------
# synth.tcl : gatesyn synthesis of the dfp at the slow corner
# ----------------------------------------------------------------------------

# Settings from tools.mk
set top        $::env(DESIGN_NAME)
set out_dir    $::env(SYNTH_OUT_DIR)
set sources    $::env(SYNTH_SOURCES)
set num_banks  $::env(NUM_BANKS)
set sdc_file   $::env(SYNTH_SDC)
file mkdir $out_dir

set_thread_count $::env(NUM_CORES)

# Libraries
# The slow standard-cell view comes first and sets the units; the SRAM's
# run-time copy comes last.
read_liberty $::env(SLOW_CELL_LIB)
read_liberty $::env(SRAM_LIB)
read_lef -tech $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)

# Cells kept out of the netlist
# Scan flops and the lockup latch come from the scan step, enable flops have
# only a slow scan twin, and delay cells are left to hold repair.
set_dont_use {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dl*
    sky130_fd_sc_hd__clkdlybuf*
    sky130_fd_sc_hd__dlygate*
    sky130_fd_sc_hd__dlymetal*
}
set_tie_cells -low {sky130_fd_sc_hd__conb_1 LO} -high {sky130_fd_sc_hd__conb_1 HI} -per_port

# Registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
read_rtl -top $top -define DFP_NUM_BANKS=$num_banks {*}$sources

# Constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages

# Results
write_netlist $out_dir/dfp.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_design_area > $out_dir/area.txt
report_checks -path_count 20 > $out_dir/checks.txt
report_estimate > $out_dir/estimate.txt
