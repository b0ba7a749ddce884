# ----------------------------------------------------------------------------
# layout_figures.tcl : utilization and static IR drop of a final layout
# ----------------------------------------------------------------------------

# Limits: 3% of the supply per rail, and the outline sized at 45% +-1
set drop_limit_pct  3.0
set start_target    45.0
set start_tolerance 1.0
set supply_volts    1.60
set sram_watts      0.008

foreach library $::env(FIGURE_LIBS) { read_liberty $library }
read_db $::env(FIGURE_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(FIGURE_SPEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

# Utilization: cells and macros over the core, fill and taps left out, and
# the floorplan's own figure against the outline's target
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
    set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.2f%%: cells %.0f um2, macros %.0f um2, core %.0f um2" $used $cell_area $macro_area $core_area]
if {[regexp {utilization ([0-9.]+)%} $::env(FLOORPLAN_LINE) -> start]} {
    puts [format "utilization at the floorplan %.2f%% (target %.0f%% +-%.0f)" $start $start_target $start_tolerance]
    if {abs($start - $start_target) > $start_tolerance} { puts "FAIL utilization at the floorplan"; incr failures }
} else {
    puts "FAIL no utilization in the outline's record: $::env(FLOORPLAN_LINE)"
    incr failures
}

# Static IR drop at the slow corner: the supply at the met5 strap ends that
# the chip grid feeds, each SRAM at the specification's 8 mW, and the cells
# at the constraints' default activity
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set_pdnsim_inst_power -inst [$inst getName] -power $sram_watts }
}
set sources [read [open $::env(FIGURE_SUPPLIES)]]
set split [string first "sources.VSS" $sources]
foreach {net volts} [list VDD $supply_volts VSS 0.0] {
    set section [expr {$net eq "VDD" ? [string range $sources 0 $split] : [string range $sources $split end]}]
    set points [regexp -all -inline {\["met5",\s*([0-9.]+),\s*([0-9.]+)\]} $section]
    if {[llength $points] == 0} {
        puts "FAIL no feed points of $net in $::env(FIGURE_SUPPLIES)"
        incr failures
        continue
    }
    set vsrc_file $::env(FIGURE_DIR)/$net.vsrc
    set vsrc [open $vsrc_file w]
    foreach {match x y} $points { puts $vsrc "$x, $y, 1.6, $volts" }
    close $vsrc
    set_pdnsim_net_voltage -net $net -voltage $volts
    analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $::env(FIGURE_DIR)/$net.csv
    set worst 0.0
    set csv [open $::env(FIGURE_DIR)/$net.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        set voltage [lindex [split $line ,] end]
        set worst [expr {max($worst, abs($voltage - $volts))}]
    }
    close $csv
    set percent [expr {100.0 * $worst / $supply_volts}]
    puts [format "IR drop %s: %.2f mV, %.3f%% of %.2f V (limit %.0f%%), %d feed points" \
        $net [expr {1000.0 * $worst}] $percent $supply_volts $drop_limit_pct [expr {[llength $points] / 3}]]
    if {$percent > $drop_limit_pct} { puts "FAIL IR drop $net"; incr failures }
}

if {$failures} {
    puts "layout figures: $failures failures"
    exit 1
}
puts "layout figures: pass"
