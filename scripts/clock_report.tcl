# ----------------------------------------------------------------------------
# clock_report.tcl : insertion delay and skew over every clock sink
# ----------------------------------------------------------------------------

# Limits (ns)
set insertion_limit 3.5
set skew_limit      0.6

# Slow corner only
foreach library $::env(SLOW_LIBS) { read_liberty $library }
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_PARASITICS)] && $::env(CLOCK_PARASITICS) eq "global_routing"} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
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
    set macro_pins 0
    foreach pin $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival eq "" || [string is alpha $arrival]} {
            puts "clock $name: no arrival at [get_full_name $pin]"
            incr failures
            continue
        }
        lappend latest [list [get_full_name $pin] $arrival]
        if {[string match *sram* [get_property [get_cells -of_objects $pin] ref_name]]} { incr macro_pins }
    }
    set latest [lsort -real -index 1 $latest]
    lassign [lindex $latest 0] early_pin early
    lassign [lindex $latest end] late_pin late
    set skew [expr {$late - $early}]

    puts [format "clock %-5s sinks %6d (SRAM pins %d)" $name [llength $latest] $macro_pins]
    puts [format "  insertion delay %6.3f ns (limit %.1f) at %s" $late $insertion_limit $late_pin]
    puts [format "  earliest sink   %6.3f ns at %s" $early $early_pin]
    puts [format "  skew            %6.3f ns (limit %.1f)" $skew $skew_limit]
    if {$late > $insertion_limit} { puts "  FAIL insertion delay"; incr failures }
    if {$skew > $skew_limit} { puts "  FAIL skew"; incr failures }
}

if {$failures} {
    puts "clock report: $failures failures"
    exit 1
}
puts "clock report: pass"
