# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew over every clock sink
# ----------------------------------------------------------------------------

# Limits (ns)
set insertion_limit 3.5
set skew_limit      0.6

# One corner: CLOCK_LIBS, or the slow corner's SLOW_LIBS. CLOCK_NOMINAL=1
# takes the on-chip-variation derates of the constraints off, for the
# figures that the chip balances its trees to.
set libraries [expr {[info exists ::env(CLOCK_LIBS)] ? $::env(CLOCK_LIBS) : $::env(SLOW_LIBS)}]
foreach library $libraries { read_liberty $library }
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
if {[info exists ::env(CLOCK_NOMINAL)] && $::env(CLOCK_NOMINAL) eq "1"} {
    unset_timing_derate
    puts "clock report: derates off (nominal delays)"
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} elseif {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
set block [ord::get_db_block]

proc span {net} {
    set box [$net getTermBBox]
    return [expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc is_macro_pin {pin} {
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    return [[$inst getMaster] isBlock]
}

# Stages from the clock port to one sink
proc print_path {sink} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    set pin $sink
    while 1 {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
        set loads [llength [get_pins -of_objects $net -filter "direction==input"]]
        set length [span [$block findNet [get_full_name $net]]]
        if {$driver eq ""} {
            lappend rows [format "  %-44s %-26s %12s %7s %7s %7s %6d %7.0f" \
                [get_full_name $net] port "" "" "" "" $loads $length]
            break
        }
        set cell [get_cells -of_objects $driver]
        lassign [[$block findInst [get_full_name $cell]] getLocation] x y
        set inputs [get_pins -of_objects $cell -filter "direction==input"]
        set clock_input [lindex [lmap input $inputs {
            if {[get_property $input is_clock] || [llength $inputs] == 1} { set input } else continue
        }] 0]
        set leaving [get_property $driver arrival_max_rise]
        set entering [expr {$clock_input eq "" ? 0.0 : [get_property $clock_input arrival_max_rise]}]
        lappend rows [format "  %-44s %-26s (%4.0f,%4.0f) %7.3f %7.3f %7.3f %6d %7.0f" \
            [get_full_name $cell] [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] ""] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            $leaving [expr {$leaving - $entering}] [get_property $driver slew_max_rise] $loads $length]
        if {$clock_input eq ""} break
        set pin $clock_input
    }
    puts [format "  %-44s %-26s %12s %7s %7s %7s %6s %7s" stage cell "at (um)" "arrival" "delay" "slew" "loads" "span"]
    foreach row [lreverse $rows] { puts $row }
    puts [format "  %-44s %-26s %12s %7.3f %7s %7.3f" [get_full_name $sink] sink "" \
        [get_property $sink arrival_max_rise] "" [get_property $sink slew_max_rise]]
}

set failures 0
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks [all_registers -clock $name -clock_pins]
    if {[llength $sinks] == 0} {
        puts "clock $name: no sinks"
        incr failures
        continue
    }

    # Latest rising arrival at each sink, from the clock port
    set latest {}
    unset -nocomplain slowest
    set macro_pins 0
    set sum 0.0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string is alpha $arrival]} {
            puts "clock $name: no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend latest [list $pin $arrival]
        set slew [get_property $pin slew_max_rise]
        if {![info exists slowest] || $slew > [lindex $slowest 1]} { set slowest [list $pin $slew] }
        set sum [expr {$sum + $arrival}]
        if {[is_macro_pin $pin]} { incr macro_pins }
    }
    set latest [lsort -real -index 1 $latest]
    lassign [lindex $latest 0] early_pin early
    lassign [lindex $latest end] late_pin late
    set skew [expr {$late - $early}]

    puts [format "clock %-5s sinks %6d (SRAM pins %d)" $name [llength $latest] $macro_pins]
    puts [format "  insertion delay %6.3f ns (limit %.1f) at %s" $late $insertion_limit [get_full_name $late_pin]]
    puts [format "  earliest sink   %6.3f ns at %s" $early [get_full_name $early_pin]]
    puts [format "  mean            %6.3f ns" [expr {$sum / [llength $latest]}]]
    puts [format "  skew            %6.3f ns (limit %.1f)" $skew $skew_limit]
    puts [format "  slowest edge    %6.3f ns at %s" [lindex $slowest 1] [get_full_name [lindex $slowest 0]]]
    if {$late > $insertion_limit} { puts "  FAIL insertion delay"; incr failures }
    if {$skew > $skew_limit} { puts "  FAIL skew"; incr failures }

    # The same without the spare flops, which serve only a later fix
    set used [lmap entry $latest {
        if {[string match spare_* [get_full_name [get_cells -of_objects [lindex $entry 0]]]]} continue
        set entry
    }]
    if {[llength $used] < [llength $latest]} {
        set arrivals [lmap entry $used { lindex $entry 1 }]
        puts [format "  without the %d spare flops: insertion %.3f ns, earliest %.3f ns, mean %.3f ns, skew %.3f ns" \
            [expr {[llength $latest] - [llength $used]}] [lindex $arrivals end] [lindex $arrivals 0] \
            [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
    }

    # Accumulator loops: each bank's read-modify-write registers against its
    # SRAM clock pins
    set loops [dict create]
    foreach entry $latest {
        lassign $entry pin arrival
        if {[regexp {^u_bank\[(\d+)\]\.u_accum\.} [get_full_name [get_cells -of_objects $pin]] -> bank]} {
            dict lappend loops $bank $arrival
        }
    }
    foreach bank [lsort -integer [dict keys $loops]] {
        set arrivals [dict get $loops $bank]
        set low [tcl::mathfunc::min {*}$arrivals]
        set high [tcl::mathfunc::max {*}$arrivals]
        puts [format "  loop of bank %d: %d sinks, %.3f to %.3f ns, skew %.3f ns" $bank [llength $arrivals] $low $high \
            [expr {$high - $low}]]
    }

    # Arrivals by unit, the first level of the instance names, with the
    # unit's SRAM clock pins against its registers
    set units [dict create]
    foreach entry $latest {
        lassign $entry pin arrival
        set unit [lindex [split [get_full_name [get_cells -of_objects $pin]] .] 0]
        set kind [expr {[is_macro_pin $pin] ? "macro" : "register"}]
        dict lappend units $unit [list $kind $arrival]
    }
    puts [format "  %-20s %9s %7s %7s %7s %s" unit registers min mean max "SRAM pins"]
    foreach unit [lsort [dict keys $units]] {
        set registers [lmap item [dict get $units $unit] { if {[lindex $item 0] eq "register"} { lindex $item 1 } else continue }]
        set macros [lmap item [dict get $units $unit] { if {[lindex $item 0] eq "macro"} { lindex $item 1 } else continue }]
        if {[llength $registers] < 10 && [llength $macros] == 0} continue
        set mean [expr {[llength $registers] ? [tcl::mathop::+ {*}$registers] / [llength $registers] : 0.0}]
        puts [format "  %-20s %9d %7.3f %7.3f %7.3f %s" $unit [llength $registers] \
            [expr {[llength $registers] ? [tcl::mathfunc::min {*}$registers] : 0.0}] $mean \
            [expr {[llength $registers] ? [tcl::mathfunc::max {*}$registers] : 0.0}] \
            [join [lmap arrival $macros { format %.3f $arrival }] " "]]
    }

    puts "  latest sink:"
    print_path $late_pin
}

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
puts "clock report: pass"
