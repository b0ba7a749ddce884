# ----------------------------------------------------------------------------
# round1.tcl : timing ECO round 1 on the routed base
# ----------------------------------------------------------------------------

# Slack kept in hand, in ns. On the base this extraction read setup 0.115 ns
# and hold 0.012 ns worse than sign-off's, and the margins guard the paths
# where the two differ the other way.
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# Share of the base's logic cells that every round together may add or move
set budget_pct 3.0

set results $::env(ECO_RESULTS)
set reports $::env(ECO_REPORTS)
file mkdir $results $reports

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Slow corner with max RC, fast corner with min RC, each from the kit's rules
proc extract_corners {tag} {
    foreach corner {slow fast} {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $::env([string toupper $corner]_RC_RULES)
        write_spef $::results/${tag}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $::results/${tag}_$corner.spef
    }
}

# Setup at the slow corner, hold at the fast one, and the electrical limits
proc timing_state {} {
    return [dict create \
        setup_wns [worst_slack -max -corner slow] \
        setup_tns [total_negative_slack -max -corner slow] \
        hold_wns  [worst_slack -min -corner fast] \
        hold_tns  [total_negative_slack -min -corner fast] \
        setup_ends [sta::endpoint_violation_count max] \
        hold_ends  [sta::endpoint_violation_count min] \
        slew   [sta::max_slew_violation_count] \
        cap    [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]]
}

proc report_state {label state} {
    dict with state {
        puts [format "ECO %-6s setup slow WNS %7.3f TNS %8.3f ends %d | hold fast WNS %7.3f TNS %8.3f ends %d | slew %d cap %d fanout %d" \
            $label $setup_wns $setup_tns $setup_ends $hold_wns $hold_tns $hold_ends $slew $cap $fanout]
    }
    set file $::reports/eco_round1_$label.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $file
    report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
    report_checks -path_delay max -corner slow -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -corner fast -fields {slew capacitance fanout} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

proc has_signal_pins {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Base layout at the new period
# ----------------------------------------------------------------------------

# Libraries by corner
define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

read_db $::env(ECO_BASE)
set block [ord::get_db_block]

# Layers and wire values for the nets that the round changes
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PLATFORM_DIR)/setRC.tcl

extract_corners base

# Constraints with the built tree, CLK_PERIOD from the environment
set ::clock_tree_built 1
source $::env(ECO_SDC)

set before [timing_state]
report_state before $before

# ----------------------------------------------------------------------------
# Frozen parts
# ----------------------------------------------------------------------------

# The clock tree, its gates and its sinks stay as they are
set frozen [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} { dict set frozen net:[$net getName] $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} { dict set frozen inst:[$inst getName] $inst }
    }
}
dict for {key object} $frozen { $object setDoNotTouch 1 }
puts "ECO frozen: [dict size $frozen] clock nets, clock cells and sinks"

# Base cells, masters, places and states
set base_cells {}
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {![$master isBlock] && [has_signal_pins $master]} { incr logic_cells }
}
set budget [expr {int(floor($logic_cells * $budget_pct / 100.0))}]
puts "ECO budget: $budget cells added or moved, $budget_pct% of $logic_cells logic cells"

# ----------------------------------------------------------------------------
# Repair where the base misses
# ----------------------------------------------------------------------------

set fix_electrical [expr {[dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0}]
set fix_setup [expr {[dict get $before setup_wns] < $setup_margin}]
set fix_hold  [expr {[dict get $before hold_wns] < $hold_margin}]
puts "ECO repairs: electrical $fix_electrical, setup $fix_setup, hold $fix_hold"

set repaired [expr {$fix_electrical || $fix_setup || $fix_hold}]
if {$repaired} {
    remove_fillers
    global_route -start_incremental

    if {$fix_electrical} {
        repair_design
    }

    # Cells move only in legalization, and no buffer of the base is taken
    # out, so the change stays countable against the budget.
    if {$fix_setup} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_placing_again \
            -skip_last_gasp -skip_buffer_removal -verbose
    }

    # Only ends that miss the margin are padded
    if {$fix_hold} {
        repair_timing -hold -hold_margin $hold_margin -hold_missed_only -skip_cell_moves \
            -skip_placing_again -verbose
    }
}

# Added and resized cells
set added {}
set resized {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend added $inst
    } elseif {[$master getName] ne [lindex [dict get $base_cells $name] 0]} {
        lappend resized $inst
    }
}
set changed [expr {[llength $added] + [llength $resized]}]
if {[llength $added] > $budget} {
    utl::error FLW 941 "the repairs add [llength $added] cells, over the budget of $budget"
}

# ----------------------------------------------------------------------------
# Legalization and routing of the changed cells
# ----------------------------------------------------------------------------

set moved {}
if {$changed > 0} {
    # Unchanged cells are locked, so only new and resized cells move
    set fresh [dict create]
    foreach inst [concat $added $resized] { dict set fresh [$inst getName] 1 }
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]] || [[$inst getMaster] isFiller]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
    }
    source $::env(FLOW_DIR)/tie_padding.tcl
    detailed_placement
    check_placement -verbose
    dict for {name base} $base_cells {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $base 2] }
    }

    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $base_cells $name]} continue
        if {[$inst getLocation] ne [lindex [dict get $base_cells $name] 1]} { lappend moved $inst }
    }

    # Wires of the nets whose pins changed or moved
    set touched [dict create]
    foreach inst [concat $added $resized $moved] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set touched [$net getName] $net
        }
    }
    dict for {name net} $touched {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    puts "ECO nets rerouted: [dict size $touched]"

    # The clock tree was only held for the repairs
    dict for {key object} $frozen { $object setDoNotTouch 0 }

    global_route -end_incremental

    source $::env(FLOW_DIR)/detail_route_setup.tcl
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $reports/eco_round1_drc.rpt -verbose 1

    # Rerouted long nets can break antenna ratios again
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
            -output_drc $reports/eco_round1_drc.rpt -verbose 1
    }
    source $::env(FLOW_DIR)/detail_route_finish.tcl

    filler_placement sky130_fd_sc_hd__fill_*
    global_connect
    check_placement -verbose

    extract_corners eco
} else {
    dict for {key object} $frozen { $object setDoNotTouch 0 }
    if {$repaired} {
        global_route -end_incremental
        filler_placement sky130_fd_sc_hd__fill_*
        global_connect
    }
    puts "ECO no cell changed: placement and wires are kept as in the base"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

set after [timing_state]
report_state after $after

set spent [expr {[llength $added] + [llength $moved]}]
puts "ECO changes: [llength $added] added, [llength $resized] resized, [llength $moved] moved;\
      $spent of $budget cells in the budget"
if {$spent > $budget} {
    utl::error FLW 940 "the round adds or moves $spent cells, over the budget of $budget"
}

write_db $results/6_final.odb
write_def $results/6_final.def
