# ----------------------------------------------------------------------------
# shift_hold.tcl : shift-mode hold between clk and pclk, latch by latch
# ----------------------------------------------------------------------------
# One corner per session. Reads a final database, extracts it with the
# corner's RC rules, applies the shift-mode constraints and reports, for each
# lockup latch, the hold slack of the chain hop into it and of the hop out
# of it into the other clock, then the worst hold slack each way between the
# clocks over the whole layout. Exits 1 when a latch is missing, a hop has no
# timed path, or any hold slack between the clocks is negative.
#
# Environment: SHIFT_DB, SHIFT_CORNER (name), CORNER_LIBS, CORNER_RC_RULES,
# CONSTRAINT_DIR, and SHIFT_BREAK=1 for the fault check, which takes the
# first latch clocked by pclk out of its chain before timing.

proc fail {message} {
    puts "SHIFT-HOLD FAIL: $message"
    exit 1
}

proc ns {seconds} { format %+.3f [expr {$seconds * 1e9}] }

set corner $::env(SHIFT_CORNER)
foreach library $::env(CORNER_LIBS) { read_liberty $library }
read_db $::env(SHIFT_DB)
set block [ord::get_db_block]

# Lockup latches and the clock port that opens each
proc clock_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
        }
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            foreach pin {CLK A} {
                set input [[$iterm getInst] findITerm $pin]
                if {$input ne "NULL"} { set next [$input getNet]; break }
            }
        }
        set net $next
    }
    return ""
}
set latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
        lappend latches [list [$inst getName] [clock_port [[$inst findITerm GATE_N] getNet]]]
    }
}
set latches [lsort -index 0 $latches]
if {[llength $latches] == 0} { fail "no lockup latch in the layout" }

define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(CORNER_RC_RULES)

# Fault check: the first latch opened by pclk is bypassed after extraction,
# so its chain enters clk straight from a pclk flop
if {[info exists ::env(SHIFT_BREAK)] && $::env(SHIFT_BREAK) eq "1"} {
    set broken ""
    foreach entry $latches {
        if {[lindex $entry 1] eq "pclk"} { set broken [lindex $entry 0]; break }
    }
    if {$broken eq ""} { fail "no latch opened by pclk to take out" }
    set inst [$block findInst $broken]
    set source [[$inst findITerm D] getNet]
    set target [[$inst findITerm Q] getNet]
    foreach iterm [$target getITerms] {
        if {[$iterm getInst] eq $inst} continue
        $iterm disconnect
        $iterm connect $source
    }
    set latches [lsearch -all -inline -not -exact -index 0 $latches $broken]
    puts "Fault check: $broken taken out of its chain"
}

set ::clock_tree_built 1
source $::env(CONSTRAINT_DIR)/dfp_shift.sdc

proc worst {args} {
    set ends [sta::find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 -sort_by_slack {*}$args]
    set best ""
    foreach end $ends {
        if {$best eq "" || [$end slack] < [$best slack]} { set best $end }
    }
    return $best
}
proc describe {end} {
    set from [get_full_name [$end startpoint]]
    set to [get_full_name [$end pin]]
    set launch [get_name [sta::get_property $end startpoint_clock]]
    set capture [get_name [$end target_clk]]
    return "[ns [$end slack]] ns  $launch $from -> $capture $to"
}

set negative 0
puts "Shift-mode hold at $corner, per lockup latch"
foreach entry $latches {
    lassign $entry name opened_by
    set into [worst -to [get_pins $name/D]]
    set out [worst -through [get_pins $name/Q]]
    if {$into eq "" || $out eq ""} { fail "$name has no timed hop in or out" }
    puts [format "  %-18s opened by %-4s  in  %s" $name $opened_by [describe $into]]
    puts [format "  %-18s opened by %-4s  out %s" $name $opened_by [describe $out]]
    foreach end [list $into $out] {
        if {[$end slack] < 0} { incr negative }
    }
}

puts "Shift-mode hold at $corner, worst between the clocks"
foreach {launch capture} {clk pclk pclk clk} {
    set ends [sta::find_timing_paths -path_delay min -from [get_clocks $launch] -to [get_clocks $capture] \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {[llength $ends] == 0} { fail "no timed hold path from $launch to $capture" }
    set low ""
    set below 0
    foreach end $ends {
        if {$low eq "" || [$end slack] < [$low slack]} { set low $end }
        if {[$end slack] < 0} { incr below }
    }
    incr negative $below
    puts [format "  %-4s -> %-4s %5d endpoints, %d below 0, worst %s" $launch $capture [llength $ends] $below [describe $low]]
}

if {$negative > 0} { fail "$negative hold paths between the clocks below 0 at $corner" }
puts "SHIFT-HOLD PASS: $corner, [llength $latches] lockup latches"
