# ----------------------------------------------------------------------------
# retime_classes.tcl : setup and hold by path class on a final layout
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# Inputs
foreach name {RETIME_DEF RETIME_TECH_LEF RETIME_CELL_LEF RETIME_SRAM_LEF RETIME_SPEF RETIME_CELL_LIB
              RETIME_SRAM_LIB RETIME_SDC RETIME_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set extra_sdc [expr {[info exists ::env(RETIME_EXTRA_SDC)] ? $::env(RETIME_EXTRA_SDC) : ""}]
foreach file [concat $::env(RETIME_DEF) $::env(RETIME_TECH_LEF) $::env(RETIME_CELL_LEF) $::env(RETIME_SRAM_LEF) \
                  $::env(RETIME_SPEF) $::env(RETIME_CELL_LIB) $::env(RETIME_SRAM_LIB) $::env(RETIME_SDC) $extra_sdc] {
    if {![file readable $file]} { fail "input file $file is missing" }
}
set sram_cell [expr {[info exists ::env(RETIME_SRAM_CELL)] ? $::env(RETIME_SRAM_CELL) : "sky130_sram_1kbyte_1rw1r_32x256_8"}]
set corner    [expr {[info exists ::env(RETIME_CORNER)] ? $::env(RETIME_CORNER) : [file rootname [file tail $::env(RETIME_SPEF)]]}]
set mode_vars [expr {[info exists ::env(RETIME_MODE_VARS)] ? $::env(RETIME_MODE_VARS) : ""}]

# SRAM view
set view [open $::env(RETIME_SRAM_LIB)]
set view_text [read $view]
close $view
if {![regexp "cell\\s*\\(\\s*\"?$sram_cell\"?\\s*\\)" $view_text]} {
    fail "SRAM view $::env(RETIME_SRAM_LIB) has no cell $sram_cell"
}
unset view_text

# Layout
read_lef $::env(RETIME_TECH_LEF)
read_lef $::env(RETIME_CELL_LEF)
read_lef $::env(RETIME_SRAM_LEF)
read_liberty $::env(RETIME_CELL_LIB)
read_liberty $::env(RETIME_SRAM_LIB)
read_def $::env(RETIME_DEF)

if {[llength [get_lib_cells -quiet */$sram_cell]] == 0} { fail "no Liberty cell $sram_cell was read" }
set macros [get_cells -quiet -filter "ref_name == $sram_cell" *]
if {[llength $macros] == 0} { fail "no instance of $sram_cell in $::env(RETIME_DEF)" }
foreach macro $macros {
    if {[$macro liberty_cell] eq "NULL"} {
        fail "[get_full_name $macro] is not bound to the Liberty cell $sram_cell"
    }
}

# Parasitics
# The SPEF is read ahead of the SDC, as sign-off reads it, because the port
# budgets are set from the clock arrivals at the time the SDC is read.
read_spef $::env(RETIME_SPEF)

# Constraints
foreach assignment $mode_vars {
    lassign [split $assignment =] name value
    set ::$name $value
    set ::env($name) $value
}
set ::clock_tree_built 1
# A period given here reaches dfp_func.sdc through its own variable, ahead of
# the mode's CLK_PERIOD.
if {[info exists ::env(RETIME_CLK_PERIOD)] && $::env(RETIME_CLK_PERIOD) ne ""} {
    if {![string is double -strict $::env(RETIME_CLK_PERIOD)] || $::env(RETIME_CLK_PERIOD) <= 0} {
        fail "period $::env(RETIME_CLK_PERIOD) of clk is not a positive number"
    }
    set ::clk_period $::env(RETIME_CLK_PERIOD)
}
foreach file $::env(RETIME_SDC) { read_sdc $file }
foreach file $extra_sdc { read_sdc $file }

# High phase of clk
# The clock is defined again with the given high phase, and its uncertainty
# and propagated latency are set again as dfp_clocks.sdc sets them, because a
# redefined clock need not keep them.
set clock [get_clocks -quiet clk]
if {[llength $clock] != 1} { fail "the SDC defines no clock clk" }
if {[info exists ::env(RETIME_CLK_HIGH)] && $::env(RETIME_CLK_HIGH) ne ""} {
    set high $::env(RETIME_CLK_HIGH)
    set period [get_property $clock period]
    if {![string is double -strict $high] || $high <= 0 || $high >= $period} {
        fail "high phase $high is not within the period of clk, $period ns"
    }
    create_clock -name clk -period $period -waveform [list 0 $high] [get_ports clk]
    set clock [get_clocks clk]
    set_propagated_clock $clock
    set_clock_uncertainty -setup 0.4  $clock
    set_clock_uncertainty -hold  0.05 $clock
}
lassign [$clock waveform] rise_time fall_time
set clock_period [get_property $clock period]
set clock_high [expr {($fall_time - $rise_time) * 1e9}]

# An optional SRAM derate in place of the SDC's, for a view that holds the
# corner, where the typical-only widening no longer applies.
if {[info exists ::env(RETIME_SRAM_DERATE)] && $::env(RETIME_SRAM_DERATE) ne ""} {
    set spread $::env(RETIME_SRAM_DERATE)
    set_timing_derate -early [expr {1.0 - $spread}] -cell_delay [get_lib_cells */$sram_cell]
    set_timing_derate -late  [expr {1.0 + $spread}] -cell_delay [get_lib_cells */$sram_cell]
}

# SRAM pins
set read_pins {}
set input_pattern {u_macro/(addr0|addr1|csb0|csb1|web0|din0|wmask0)(\[|$)}
foreach pin [get_pins -of_objects $macros] {
    if {[regexp {/(dout0|dout1)\[} [get_full_name $pin]]} { lappend read_pins $pin }
}
if {[llength $read_pins] == 0} { fail "no SRAM read data pin found" }

# Classes, first match wins: name, then a test on start, end, clocks
# An SRAM row takes the worst path through a read port into each register
# it reaches, even where another class holds that register's worst path.
set classes {
    {crossings                          {$launch ne $capture}}
    {"resets and recovery"              {[regexp {/(RESET_B|SET_B)$} $to] || [regexp {^(rst_n|presetn)$} $from]}}
    {"TDC inputs"                       {[string match tdc_* $from]}}
    {"depth port"                       {[string match depth_* $to] || $from eq "depth_ready"}}
    {"APB ports"                        {[string match apb_* $from] || [string match apb_* $to]}}
    {"scan ports"                       {[regexp {^scan_(in|out|en|mode)} $from] || [regexp {^scan_out} $to]}}
    {"SRAM input"                       {[regexp $input_pattern $to]}}
    {"SRAM read data"                   {$from_sram}}
    {"accumulator loop"                 {[regexp {u_accum\.forward1_data} $to]}}
    {"fusion magnitude and distance"    {[regexp {u_fusion\.(distance|re_magnitude|im_magnitude|re_negative|im_negative|weight|length)} $to]}}
    {"weighted sum (CSA tree)"          {[regexp {u_fusion\.(re_rows|im_rows|fz_re|fz_im|re_pair|im_pair)} $to]}}
    {"depth CORDIC and candidates"      {[string match u_depth.* $to]}}
    {other                              {1}}
}
set row_names {
    setup {"SRAM input" "SRAM input setup" "SRAM read data" "SRAM read data valid (setup)"}
    hold  {"SRAM input" "SRAM input hold"  "SRAM read data" "SRAM read data lost (hold)"}
}

proc row_name {check name} {
    set names [dict get $::row_names $check]
    expr {[dict exists $names $name] ? [dict get $names $name] : $name}
}

proc clock_name {clock} {
    expr {$clock eq "NULL" || $clock eq "" ? "" : [get_name $clock]}
}

proc add_path {check end supplement} {
    set from [get_full_name [sta::get_property $end startpoint]]
    set to [get_full_name [$end pin]]
    set capture [clock_name [$end target_clk]]
    set launch [clock_name [sta::get_property $end startpoint_clock]]
    if {$launch eq ""} { set launch $capture }
    set from_sram [expr {$supplement || [regexp {u_macro/(dout|clk)} $from]}]
    set input_pattern $::input_pattern
    foreach entry $::classes {
        lassign $entry name test
        if {[expr $test]} { break }
    }
    if {$supplement && $name ne "SRAM read data"} { return }
    set slack [expr {[$end slack] * 1e9}]
    set key [list $check $name]
    if {$supplement && ![dict exists $::found $key $to]} { incr ::shared($check) }
    if {![dict exists $::found $key $to] || $slack < [lindex [dict get $::found $key $to] 0]} {
        dict set ::found $key $to [list $slack $from]
    }
}

# Paths
set found [dict create]
foreach {check delay} {setup max hold min} {
    set shared($check) 0
    set ends [sta::find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} { fail "no $check path is timed" }
    set endpoints($check) [llength $ends]
    set failing_all($check) 0
    foreach end $ends {
        add_path $check $end 0
        if {[$end slack] < 0} { incr failing_all($check) }
    }
    set sram_ends [sta::find_timing_paths -path_delay $delay -through $read_pins \
                       -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $sram_ends { add_path $check $end 1 }
    set worst($check) [sta::worst_slack -$delay]
    set tns($check) [sta::total_negative_slack -$delay]
}

# Tables
file mkdir [file dirname $::env(RETIME_OUT)]
set text [open $::env(RETIME_OUT).txt w]
set csv [open $::env(RETIME_OUT).csv w]
puts $csv "class,check,endpoints,slack,failing,tns"

puts $text "corner     $corner"
puts $text "layout     $::env(RETIME_DEF)"
puts $text "parasitics $::env(RETIME_SPEF)"
puts $text "cells      $::env(RETIME_CELL_LIB)"
puts $text "SRAM view  $::env(RETIME_SRAM_LIB)"
puts $text "SDC        [join [concat $::env(RETIME_SDC) $extra_sdc]] [join $mode_vars]"
puts $text [format "clk        period %.3f ns, high phase %.3f ns" $clock_period $clock_high]
if {[info exists spread]} {
    puts $text "SRAM derate $spread early and late, in place of the SDC's"
}

set missing {}
foreach check {setup hold} {
    puts $text ""
    puts $text [format "%-32s %9s %9s %9s %10s  %s" "$check class" endpoints slack failing tns "worst path"]
    foreach entry $classes {
        set name [lindex $entry 0]
        set row [row_name $check $name]
        set key [list $check $name]
        if {![dict exists $found $key]} {
            if {[string match SRAM* $name]} { lappend missing $row }
            puts $text [format "%-32s %9d %9s %9s %10s  %s" $row 0 - - - "no path"]
            puts $csv "\"$row\",$check,0,,0,0.000"
            continue
        }
        set count 0
        set failing 0
        set total 0.0
        set worst_row {}
        dict for {to record} [dict get $found $key] {
            lassign $record slack from
            incr count
            if {$slack < 0} {
                incr failing
                set total [expr {$total + $slack}]
            }
            if {$worst_row eq "" || $slack < [lindex $worst_row 0]} { set worst_row [list $slack $from $to] }
        }
        lassign $worst_row slack from to
        puts $text [format "%-32s %9d %9.3f %9d %10.3f  %s -> %s" $row $count $slack $failing $total $from $to]
        puts $csv [format "\"%s\",%s,%d,%.3f,%d,%.3f" $row $check $count $slack $failing $total]
    }
    puts $text [format "%-32s %9d %9.3f %9d %10.3f" "all $check" $endpoints($check) $worst($check) \
                    $failing_all($check) $tns($check)]
    puts $csv [format "\"all\",%s,%d,%.3f,%d,%.3f" $check $endpoints($check) $worst($check) $failing_all($check) $tns($check)]
}

puts $text ""
puts $text "Every endpoint is classed by its worst path, first match wins, so paths into din0"
puts $text "count as SRAM input and not as accumulator loop. The SRAM read rows add the worst"
puts $text "path from dout0 or dout1 into each register whose own worst path is in another"
puts $text "class, which then counts in both rows: $shared(setup) setup and $shared(hold) hold endpoints."
close $text
close $csv

# The worst read path and the worst SRAM input paths in full, for the budget
# of each lever
set input_pins [lsearch -all -inline -regexp [lmap pin [get_pins -of_objects $macros] {get_full_name $pin}] $input_pattern]
sta::redirect_file_begin $::env(RETIME_OUT).paths.txt
report_checks -from $read_pins -path_delay max -format full_clock_expanded -digits 3 -no_line_splits
report_checks -from $read_pins -path_delay min -format full_clock_expanded -digits 3 -no_line_splits
report_checks -to [get_pins $input_pins] -path_delay max -format full_clock_expanded -digits 3 -no_line_splits
report_checks -to [get_pins $input_pins] -path_delay min -format full_clock_expanded -digits 3 -no_line_splits
sta::redirect_file_end

# Read paths, one per register, for the levers
sta::redirect_file_begin $::env(RETIME_OUT).read_max.json
report_checks -through $read_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format json
sta::redirect_file_end
sta::redirect_file_begin $::env(RETIME_OUT).read_min.json
report_checks -through $read_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1 -format json
sta::redirect_file_end

# SRAM pins: input slack, clock arrival
set pins_csv [open $::env(RETIME_OUT).sram_pins.csv w]
puts $pins_csv "pin,net,slack_max,slack_min,arrival_max_rise,arrival_max_fall,arrival_min_rise,arrival_min_fall"
foreach pin [get_pins -of_objects $macros] {
    set name [get_full_name $pin]
    if {![regexp $input_pattern $name] && ![regexp {/clk[01]$} $name]} { continue }
    set net [get_nets -quiet -of_objects $pin]
    set values [list [expr {[llength $net] ? [get_full_name $net] : ""}]]
    foreach property {slack_max slack_min arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        lappend values [expr {[string is double -strict $value] ? $value : ""}]
    }
    puts $pins_csv [join [concat [list $name] $values] ,]
}
close $pins_csv

# Clock tree stages, input to output of every cell that drives the clock
set tree_csv [open $::env(RETIME_OUT).tree.csv w]
puts $tree_csv "instance,cell,max_rise,max_fall,min_rise,min_fall"
set stages 0
foreach cell [get_cells *] {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength $outputs] != 1 || ![sta::is_clock [lindex $outputs 0]]} { continue }
    set inputs {}
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $pin]} { lappend inputs $pin }
    }
    if {[llength $inputs] != 1} { continue }
    set delays {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set in [get_property [lindex $inputs 0] $property]
        set out [get_property [lindex $outputs 0] $property]
        lappend delays [expr {[string is double -strict $in] && [string is double -strict $out] ? $out - $in : ""}]
    }
    puts $tree_csv [join [concat [list [get_full_name $cell] [get_property $cell ref_name]] $delays] ,]
    incr stages
}
close $tree_csv
if {$stages == 0} { fail "no clock tree cell found" }

set report [open $::env(RETIME_OUT).txt]
puts [read $report]
close $report

if {[llength $missing]} { fail "no path in [join $missing {, }]" }
puts [format "retime clock: period %.3f ns, high phase %.3f ns" $clock_period $clock_high]
puts [format "retime classes: %s, setup %.3f ns, hold %.3f ns" $corner $worst(setup) $worst(hold)]
