# ----------------------------------------------------------------------------
# path_classes.tcl : worst setup slack of each path class at the slow corner
# ----------------------------------------------------------------------------

# Design and corner
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(CLASS_DB)
set ::clock_tree_built [expr {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""}]
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
    read_spef $::env(CLASS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Classes, first match wins: name, then a test on start, end, clocks
# The start and end are full pin or port names.
set classes {
    {crossings             {$launch ne $capture}}
    {"resets and recovery" {[regexp {/(RESET_B|SET_B)$} $to] || [regexp {^(rst_n|presetn)$} $from]}}
    {"TDC inputs"          {[string match tdc_* $from]}}
    {"depth port"          {[string match depth_* $to] || $from eq "depth_ready"}}
    {"APB ports"           {[string match apb_* $from] || [string match apb_* $to]}}
    {"scan ports"          {[string match scan_* $from] || [string match scan_* $to]}}
    {"SRAM read data"      {[regexp {u_macro/dout} $from]}}
    {"SRAM address and control" {[regexp {u_macro/(addr|csb|web|wmask)} $to]}}
    {"accumulator loop"    {[regexp {u_macro/din0} $to] || [regexp {u_accum\.forward1_data} $to]}}
    {"fusion magnitude and distance" {[regexp {u_fusion\.(distance|re_magnitude|im_magnitude|re_negative|im_negative|weight|length)} $to]}}
    {"weighted sum (CSA tree)" {[regexp {u_fusion\.(re_rows|im_rows|fz_re|fz_im|re_pair|im_pair)} $to]}}
    {"depth CORDIC and candidates" {[string match u_depth.* $to]}}
    {other                 {1}}
}

set ends [sta::find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
    puts "FAIL no timed path"
    exit 1
}

foreach entry $classes {
    set name [lindex $entry 0]
    set count($name) 0
    set failing($name) 0
    set total($name) 0.0
}

foreach end $ends {
    set from [get_full_name [$end startpoint]]
    set to [get_full_name [$end pin]]
    set launch_clock [sta::get_property $end startpoint_clock]
    set capture_clock [$end target_clk]
    set launch [expr {$launch_clock eq "NULL" || $launch_clock eq "" ? "" : [get_name $launch_clock]}]
    set capture [expr {$capture_clock eq "NULL" || $capture_clock eq "" ? "" : [get_name $capture_clock]}]
    if {$launch eq ""} { set launch $capture }
    set slack [expr {[$end slack] * 1e9}]
    foreach entry $classes {
        lassign $entry name test
        if {[expr $test]} {
            incr count($name)
            if {$slack < 0} {
                incr failing($name)
                set total($name) [expr {$total($name) + $slack}]
            }
            if {![info exists worst($name)] || $slack < [lindex $worst($name) 0]} {
                set worst($name) [list $slack $from $to]
            }
            break
        }
    }
}

# Table
puts [format "%-32s %9s %9s %9s %10s  %s" class endpoints slack failing tns "worst path"]
foreach entry $classes {
    set name [lindex $entry 0]
    if {$count($name) == 0} {
        puts [format "%-32s %9d %9s %9s %10s  %s" $name 0 - - - "no path"]
        continue
    }
    lassign $worst($name) slack from to
    puts [format "%-32s %9d %9.3f %9d %10.3f  %s -> %s" $name $count($name) $slack $failing($name) $total($name) $from $to]
}
puts [format "path classes: worst %.3f ns, tns %.3f ns" [sta::worst_slack -max] [sta::total_negative_slack -max]]
