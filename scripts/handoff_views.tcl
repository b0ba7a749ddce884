# ----------------------------------------------------------------------------
# handoff_views.tcl : hand-off views of a final database
# ----------------------------------------------------------------------------

set out $::env(HANDOFF_DIR)
file mkdir $out

# Abstract and netlist, then the resolved constraints of one mode per session
if {$::env(HANDOFF_PART) eq "views"} {
    foreach library $::env(SLOW_LIBS) { read_liberty $library }
    read_db $::env(HANDOFF_DB)
    if {$::env(HANDOFF_MODE) eq "func"} {
        write_abstract_lef $out/dfp.lef
        write_verilog $out/dfp.v
    }
    set ::clock_tree_built 1
    set ::env(CLK_PERIOD) $::env(HANDOFF_PERIOD)
    read_sdc $::env(CONSTRAINT_DIR)/dfp_$::env(HANDOFF_MODE).sdc
    foreach file $::env(HANDOFF_EXTRA_SDC) { read_sdc $file }
    write_sdc $out/dfp_$::env(HANDOFF_MODE).sdc

    # The SRAM's derate names its cell in any library, so that it holds on
    # the view of each corner
    set file [open $out/dfp_$::env(HANDOFF_MODE).sdc]
    set text [read $file]
    close $file
    set text [regsub -all {get_lib_cells \{[^/\}]+/(sky130_sram_1kbyte_1rw1r_32x256_8)\}} $text {get_lib_cells */\1}]
    set file [open $out/dfp_$::env(HANDOFF_MODE).sdc w]
    puts -nonewline $file $text
    close $file
    exit
}

# One corner per session, so that no view takes another corner's delays
set corner $::env(HANDOFF_PART)
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
    set file [open $library]
    set text [read $file]
    close $file
    if {[regexp {cell\s*\(\s*"?sky130_sram_1kbyte_1rw1r_32x256_8"?\s*\)} $text]} { puts "SRAM view $corner: $library" }
}
unset text
read_db $::env(HANDOFF_DB)
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CORNER_RC_RULES)
write_spef $out/dfp_$corner.spef

# The timing model takes the clocks alone: a driving cell on the clock port
# would be counted into every arc
create_clock -name clk  -period $::env(HANDOFF_PERIOD) [get_ports clk]
create_clock -name pclk -period 40.0 [get_ports pclk]
set_propagated_clock [all_clocks]
write_timing_model -library_name dfp_$corner $out/dfp_$corner.lib
