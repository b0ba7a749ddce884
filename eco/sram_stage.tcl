# ----------------------------------------------------------------------------
# sram_stage.tcl : SRAM read registers and input hold, routed
# ----------------------------------------------------------------------------

# Repair calls of the layout tool
source $::env(STAGE_REPAIR_HOOK)

set results $::env(STAGE_RESULTS)
set reports $::env(STAGE_REPORTS)
file mkdir $results $reports

set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8
set setup_margin  $::env(STAGE_SETUP_MARGIN)
set hold_margin   $::env(STAGE_HOLD_MARGIN)
set plan_only     [expr {[info exists ::env(STAGE_PLAN_ONLY)] && $::env(STAGE_PLAN_ONLY) eq "1"}]

# Clock of a moved register: "branch" hangs the registers of each SRAM on
# new clock buffers fed from the SRAM's own clock path; "keep" leaves each on
# its clock buffer, so it moves only where that buffer is within reach. The
# delays at the slow corner are from trials of the stage on dfp: a trunk
# buffer with its wire and a leaf buffer with 12 loads 0.75 ns together, and
# the delay cells 0.65 and 0.80 ns.
set clock_mode    $::env(STAGE_CLOCK)
set clock_reach   80.0
set trunk_master  sky130_fd_sc_hd__clkbuf_16
set branch_master sky130_fd_sc_hd__clkbuf_8
set branch_sinks  12
set branch_delay  0.75
set branch_delays {"" 0.0 sky130_fd_sc_hd__clkdlybuf4s15_2 0.65 sky130_fd_sc_hd__clkdlybuf4s25_2 0.80}
set skew_limit    0.6
set spread_margin 0.10

# Delay of an added wire at the slow corner, buffered, in ns per um, and the
# least setup slack a register's own paths must keep after its move
set wire_delay_per_um 0.0008
set move_reserve      0.15

# Registers left where they are, from the product's list: a name pattern
# and the reason on each line
set kept_registers {}
if {[info exists ::env(STAGE_KEEP)] && $::env(STAGE_KEEP) ne ""} {
    set file [open $::env(STAGE_KEEP)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*(#|$)} $line]} continue
        regexp {^\s*(\S+)\s+(.*)$} $line -> pattern reason
        lappend kept_registers [list $pattern $reason]
    }
    close $file
}

proc kept_reason {name} {
    foreach entry $::kept_registers {
        if {[string match [lindex $entry 0] [string map {\\ ""} $name]]} { return [lindex $entry 1] }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

# Slow corner with max RC, fast corner with min RC, from the kit's rules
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

proc pin_slack {pin kind corner} {
    set path [find_timing_paths -through [get_pins $pin] -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $path] == 0} { return 1e3 }
    return [get_property [lindex $path 0] slack]
}

# Worst slack over a list of pins
proc worst_over {pins kind corner} {
    set worst 1e3
    foreach pin $pins {
        set slack [pin_slack $pin $kind $corner]
        if {$slack < $worst} { set worst $slack }
    }
    return $worst
}

# Setup at the slow corner and hold at the fast one, by class: the SRAM
# read (read-data register inputs), the SRAM inputs, the read-data register
# outputs, and all
proc class_state {label} {
    set line [format "STAGE %-6s" $label]
    foreach {name pins} [list read $::read_inputs sram_in $::sram_inputs read_out $::read_outputs] {
        if {[llength $pins] == 0} continue
        append line [format " | %s setup %7.3f hold %7.3f" $name \
            [worst_over $pins max slow] [worst_over $pins min fast]]
    }
    append line [format " | all setup %7.3f hold %7.3f | slew %d cap %d fanout %d (%d nets off the read nets) " \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
        [sta::max_fanout_violation_count] [llength [violating_nets]]]
    puts $line
    set file $::reports/sram_stage_$label.rpt
    report_checks -path_delay max -corner slow -group_path_count 40 -format end > $file
    report_checks -path_delay min -corner fast -group_path_count 40 -format end >> $file
    report_checks -path_delay max -corner slow -through [lindex $::read_outputs 0] -fields {slew capacitance fanout} >> $file
    report_checks -path_delay min -corner fast -to $::sram_inputs -fields {slew capacitance fanout} >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Nets with slew, capacitance or fanout violations, off the SRAM read nets,
# whose transition is the macro's own
proc violating_nets {} {
    set file $::reports/electrical_violators.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
    set handle [open $file]
    set nets [dict create]
    foreach line [split [read $handle] "\n"] {
        if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} continue
        set net [get_nets -quiet -of_objects [get_pins -quiet [string map {[ \\[ ] \\]} $pin]]]
        if {$net eq ""} {
            dict set nets "pin:$pin" 1
            continue
        }
        if {[dict exists $::read_net_names [get_full_name $net]]} continue
        dict set nets [get_full_name $net] 1
    }
    close $handle
    return [dict keys $nets]
}


proc is_repeater {master} {
    return [regexp {^sky130_fd_sc_hd__(buf|bufbuf|inv|bufinv|clkbuf|clkinv|clkdlybuf4s[0-9]+|dlygate4sd[0-9]|dlymetal6s[0-9]s)_[0-9]+$} \
        [$master getName]]
}

proc is_inverter {master} {
    return [regexp {^sky130_fd_sc_hd__(inv|bufinv|clkinv)_[0-9]+$} [$master getName]]
}

proc is_diode {master} {
    return [string match sky130_fd_sc_hd__diode_* [$master getName]]
}

proc signal_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_dangling_load [$iterm getInst]]} { lappend sinks $iterm }
    }
    return $sinks
}

# Antenna diodes, and buffers whose output drives nothing (antenna loads)
proc is_dangling_load {inst} {
    if {[is_diode [$inst getMaster]]} { return 1 }
    if {![is_repeater [$inst getMaster]]} { return 0 }
    set out [output_iterm $inst]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} { return 1 }
    return [expr {[llength [[$out getNet] getITerms]] == 1 && [llength [[$out getNet] getBTerms]] == 0}]
}

proc dangling_loads_on {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_dangling_load [$iterm getInst]]} { lappend loads [$iterm getInst] }
    }
    return $loads
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# From a read-data pin through repeaters to one register input: the register,
# the repeaters with the antenna loads of their nets, and the inversion
# count, or an empty list
proc read_chain {pin_iterm} {
    set net [$pin_iterm getNet]
    set repeaters {}
    set inversions 0
    while {$net ne "NULL"} {
        set sinks [signal_sinks $net]
        if {[llength $sinks] != 1} { return {} }
        set sink [lindex $sinks 0]
        set inst [$sink getInst]
        set master [$inst getMaster]
        if {[[$sink getMTerm] getName] eq "D" && [regexp {dfxtp|sdfxtp} [$master getName]]} {
            return [list $inst $repeaters $inversions]
        }
        if {![is_repeater $master]} { return {} }
        lappend repeaters $inst
        if {[is_inverter $master]} { incr inversions }
        set out [output_iterm $inst]
        if {$out eq "NULL"} { return {} }
        set net [$out getNet]
        if {$net ne "NULL"} { set repeaters [concat $repeaters [dangling_loads_on $net]] }
    }
    return {}
}

# Where a clock net comes from: the port, or a clock gate by the source of
# its enable, seen through repeaters
proc source_of {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "port:[$net getName]" }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} { return "[$inst getName]/[[$driver getMTerm] getName]" }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return "unknown"
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    return $inputs
}

proc clock_signature {net} {
    for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq "NULL"} { return "port:[$net getName]" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            return "gate:[source_of [[$inst findITerm GATE] getNet]]:[source_of [[$inst findITerm SCE] getNet]]"
        }
        if {![is_repeater [$inst getMaster]]} { return "cell:[$inst getName]" }
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return "unknown"
}

proc centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ----------------------------------------------------------------------------
# Released layout on the project's SRAM views
# ----------------------------------------------------------------------------

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

read_db $::env(STAGE_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PLATFORM_DIR)/setRC.tcl

extract_corners base

set ::clock_tree_built 1
foreach file $::env(STAGE_SDC) { source $file }

# The stage keeps 5% under the SDC's slew limit, since sign-off's extraction
# read up to 2% more on the nets that the stage had routed
set_max_transition 0.95 [current_design]

# Classes
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} { lappend srams $inst }
}
set sram_inputs {}
set read_inputs {}
set read_outputs {}
set chains [dict create]
foreach sram $srams {
    set name [$sram getName]
    foreach iterm [$sram getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal] && ![string match clk* $pin] && [$iterm getNet] ne "NULL"} {
            lappend sram_inputs "$name/$pin"
        }
        if {[string match dout1* $pin] && [$iterm getNet] ne "NULL"} {
            set chain [read_chain $iterm]
            if {$chain eq {}} {
                puts "STAGE read pin $name/$pin reaches no single register through repeaters"
                continue
            }
            dict set chains "$name/$pin" [concat [list $iterm] $chain]
            set register [[lindex $chain 0] getName]
            lappend read_inputs "$register/D"
            lappend read_outputs "$register/Q"
        }
    }
}
set read_net_names [dict create]
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {[string match dout* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            dict set read_net_names [string map {\\ ""} [[$iterm getNet] getName]] 1
        }
    }
}
puts "STAGE [llength $srams] SRAMs, [llength $sram_inputs] SRAM inputs, [dict size $chains] read-data registers"

class_state before

# ----------------------------------------------------------------------------
# Plan of the moves
# ----------------------------------------------------------------------------

# A register moves beside its read pin, with the repeaters between them taken
# out, when its own outputs' setup slack at the slow corner keeps the reserve
# after the wire that the move adds to the farthest of their loads and the
# shift of its clock.
set halo [expr {round(10.0 * $dbu)}]
set moves {}
set plan [open $reports/sram_stage_plan.txt w]
puts $plan [format "%-58s %6s %4s %8s %8s %8s %8s  %s" register from reps slack added budget action reason]

# Branches that an SRAM's registers could take: a new clock buffer on a net
# of the SRAM's own clock path that a cell of strength 4 or more drives,
# behind a clock delay cell or none, as the tree's own SRAM branches are
# built. Each comes with its shift against the registers' present clock and
# its estimated arrival. A path through a clock gate gives none, since the
# gate's copies near the SRAM broke the tree's limits in trials.
proc arrival_of {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc branch_sources {sram registers} {
    set present [tcl::mathop::+ {*}[lmap register $registers {
        get_property [get_pins [$register getName]/CLK] arrival_max_rise}]]
    set present [expr {$present / [llength $registers]}]
    set sources {}
    set net [[$sram findITerm clk1] getNet]
    for {set depth 0} {$depth < 10 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match *dlclkp* $master]} {
            return [list gated $sources]
        }
        if {[regexp {_(4|6|8|12|16)$} $master]} {
            set arrival [arrival_of $driver]
            foreach {delay added} $::branch_delays {
                set estimate [expr {$arrival + $added + $::branch_delay}]
                lappend sources [list $net [expr {$estimate - $present}] $estimate $delay]
            }
        }
        if {![is_repeater [$inst getMaster]]} break
        set net [[lindex [signal_inputs $inst] 0] getNet]
    }
    return [list free $sources]
}

# First pass: the place, the added wire and the reasons that do not depend on
# the clock shift
set info [dict create]
dict for {pin entry} $chains {
    lassign $entry pin_iterm register repeaters inversions
    set name [$register getName]
    lassign [centre $pin_iterm] pin_x pin_y
    lassign [$register getLocation] old_x old_y
    set distance [expr {(abs($old_x - $pin_x) + abs($old_y - $pin_y)) / double($dbu)}]

    # Place on the pin's side of the SRAM, outside its keep-out
    set sram [$pin_iterm getInst]
    set box [$sram getBBox]
    set master [$register getMaster]
    set new_x [expr {$pin_x - [$master getWidth] / 2}]
    if {abs($pin_y - [$box yMax]) < abs($pin_y - [$box yMin])} {
        set new_y [expr {[$box yMax] + $halo}]
        set facing 1
    } else {
        set new_y [expr {[$box yMin] - $halo - [$master getHeight]}]
        set facing -1
    }

    # Wire added to the farthest functional load of the register's output; a
    # load beyond the SRAM is reached round its nearer end
    set added 0.0
    set q_net [[$register findITerm Q] getNet]
    foreach sink [signal_sinks $q_net] {
        if {[[$sink getMTerm] getName] eq "SCD"} continue
        lassign [centre $sink] x y
        set before [expr {abs($x - $old_x) + abs($y - $old_y)}]
        set after  [expr {abs($x - $new_x) + abs($y - $new_y)}]
        if {($facing > 0 && $y < [$box yMin]) || ($facing < 0 && $y > [$box yMax])} {
            if {$x > [$box xMin] && $x < [$box xMax] && $new_x > [$box xMin] && $new_x < [$box xMax]} {
                set around [expr {min($x - [$box xMin] + $new_x - [$box xMin], [$box xMax] - $x + [$box xMax] - $new_x)}]
                set after [expr {$after - abs($x - $new_x) + $around}]
            }
        }
        set added [expr {max($added, ($after - $before) / double($dbu))}]
    }
    set slack [pin_slack $name/Q max slow]
    set budget_left [expr {$slack - $added * $wire_delay_per_um}]

    # Clock of the register against its SRAM's
    set clock_net [[$register findITerm CLK] getNet]
    set sram_clock [[$sram findITerm clk1] getNet]
    set clock_driver NULL
    foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal]} { set clock_driver [$iterm getInst] }
    }
    set reach 0.0
    if {$clock_driver ne "NULL"} {
        lassign [$clock_driver getLocation] x y
        set reach [expr {(abs($x - $new_x) + abs($y - $new_y)) / double($dbu)}]
    }

    set reason ""
    if {$inversions % 2 != 0} {
        set reason "odd inversions between pin and register"
    } elseif {$clock_mode eq "branch" && [clock_signature $clock_net] ne [clock_signature $sram_clock]} {
        set reason "its clock is not its SRAM's: [clock_signature $clock_net]"
    } elseif {$clock_mode eq "keep" && $reach > $clock_reach} {
        set reason [format "its clock buffer would be %.0f um away, over the %.0f um that the clock-pin slew allows" \
            $reach $clock_reach]
    } elseif {[kept_reason $name] ne ""} {
        set reason [kept_reason $name]
    }
    set action move
    if {$reason eq "" && $distance < 40.0 && [llength $repeaters] == 0} {
        if {$clock_mode eq "branch"} {
            set action clock
            lassign [$register getLocation] new_x new_y
            set budget_left $slack
        } else {
            set reason "already beside its pin"
        }
    }
    dict set info $pin [list $name $distance [llength $repeaters] $slack $added $budget_left $reason $new_x $new_y \
        $sram $action]
}

# Spread of the clk tree today, over register and SRAM clock pins at the
# slow corner. A branch may not make a register later than the latest of them, nor
# earlier than the skew limit allows, so that insertion and skew stay within
# what the released tree has.
set tree_late -1e3
set tree_early 1e3
set clock_pins [get_pins -hierarchical */CLK]
foreach sram $srams {
    foreach pin {clk0 clk1} { lappend clock_pins [get_pins "[$sram getName]/$pin"] }
}
foreach pin $clock_pins {
    if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is alpha $arrival]} continue
    set tree_late [expr {max($tree_late, $arrival)}]
    set tree_early [expr {min($tree_early, $arrival)}]
}
puts [format "STAGE clock tree at the slow corner: earliest %.3f ns, latest %.3f ns" $tree_early $tree_late]

# Branch of each SRAM: among the nets on its own clock path whose branch
# stays within that spread, the latest that every register that may move can
# afford on its outputs, so that the read gets what the outputs' paths do not
# need; where no net fits the spread, the SRAM gets no branch and its
# registers keep their clock buffers.
set branch_nets [dict create]
set clock_shift [dict create]
set gated_srams [dict create]
if {$clock_mode eq "branch"} {
    set by_sram [dict create]
    dict for {pin entry} $info {
        lassign $entry name distance count slack added budget_left reason new_x new_y sram action
        if {$reason ne ""} continue
        dict lappend by_sram [$sram getName] [list [lindex [dict get $chains $pin] 1] $budget_left]
    }
    dict for {sram_name members} $by_sram {
        set affordable [expr {min(1e3, [tcl::mathfunc::min {*}[lmap member $members {lindex $member 1}]]) - $move_reserve}]
        set sram [$block findInst $sram_name]
        set registers [lmap member $members {lindex $member 0}]
        set highest [get_property [get_pins $sram_name/clk1] arrival_max_rise]
        foreach register $registers {
            set highest [expr {max($highest, [get_property [get_pins [$register getName]/CLK] arrival_max_rise])}]
        }
        lassign [branch_sources $sram $registers] clocking sources
        if {$clocking eq "gated"} {
            dict set gated_srams $sram_name 1
            puts "STAGE branch of $sram_name: its clock comes through a clock gate"
            continue
        }
        set fitting {}
        foreach source $sources {
            lassign $source net shift arrival
            if {$arrival <= $highest - $spread_margin && $arrival >= $tree_late - $skew_limit + $spread_margin} {
                lappend fitting $source
            }
        }
        if {[llength $fitting] == 0} {
            puts [format "STAGE branch of %s: no net of its clock path fits the tree's spread" $sram_name]
            continue
        }
        set chosen {}
        foreach source $fitting {
            lassign $source net shift
            if {$shift <= $affordable && ($chosen eq {} || $shift > [lindex $chosen 1])} { set chosen $source }
        }
        if {$chosen eq {}} {
            set chosen [lindex [lsort -real -index 1 $fitting] 0]
        }
        lassign $chosen net shift arrival delay
        dict set branch_nets $sram_name [list $net $delay]
        dict set clock_shift $sram_name $shift
        puts [format "STAGE branch of %s: buffer%s on %s, clock %+.3f ns (%.3f ns, the SRAM's latest %.3f), outputs afford %+.3f ns" \
            $sram_name \
            [expr {$delay eq "" ? "" : " behind $delay"}] [$net getName] $shift $arrival $highest $affordable]
    }
}

# Second pass: the clock shift against each register's budget
dict for {pin entry} $info {
    lassign $entry name distance count slack added budget_left reason new_x new_y sram action
    set shift 0.0
    if {$clock_mode eq "branch" && [dict exists $clock_shift [$sram getName]]} {
        set shift [dict get $clock_shift [$sram getName]]
    } elseif {$clock_mode eq "branch" && $reason eq "" && [dict exists $gated_srams [$sram getName]]} {
        set reason "its clock comes through a clock gate, whose copies near the SRAM broke the tree's slew or insertion limits"
    } elseif {$clock_mode eq "branch" && $reason eq ""} {
        set reason "no net of its SRAM's clock path gives a branch within the tree's spread"
    }
    set budget_left [expr {$budget_left - max($shift, 0.0)}]
    if {$reason eq "" && $budget_left < $move_reserve} {
        set reason "its outputs' setup slack does not cover the added wire and clock shift"
    }
    puts $plan [format "%-58s %6.0f %4d %8.3f %8.0f %8.3f %8s  %s" $name $distance $count \
        $slack $added $budget_left [expr {$reason eq "" ? $action : "kept"}] $reason]
    if {$reason eq ""} {
        lassign [dict get $chains $pin] pin_iterm register repeaters
        lappend moves [list $register $pin_iterm $repeaters $new_x $new_y $sram $action]
    }
}
close $plan
set moving [llength [lsearch -all -index 6 $moves move]]
puts "STAGE plan: $moving of [dict size $chains] read-data registers move,\
      [expr {[llength $moves] - $moving}] beside their pins change only their clock"
if {$plan_only} {
    exit 0
}

# ----------------------------------------------------------------------------
# Frozen parts and the released state
# ----------------------------------------------------------------------------

# The clock tree, its gates and its sinks stay for the repairs
set frozen [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    if {![$net isDoNotTouch]} { dict set frozen net:[$net getName] $net }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$inst isDoNotTouch]} { dict set frozen inst:[$inst getName] $inst }
    }
}

# Budget: a share of the chain's logic cells, less what earlier rounds spent
set base_cells [dict create]
set logic_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set base_cells [$inst getName] [list [$master getName] [$inst getLocation] [$inst getPlacementStatus]]
    if {[$master isBlock]} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} { incr logic_cells; break }
    }
}
set budget [expr {int(floor($logic_cells * $::env(STAGE_BUDGET_PCT) / 100.0)) - $::env(STAGE_SPENT)}]
puts "STAGE budget: $budget cells added or moved, $::env(STAGE_BUDGET_PCT)% of $logic_cells logic cells less $::env(STAGE_SPENT) spent before"

# Cells as they stand, to find what a round changes
proc snapshot {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $cells
}

# Cells new, resized or moved since a snapshot
proc changed_since {cells} {
    set changed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isFiller]} continue
        set name [$inst getName]
        if {![dict exists $cells $name] || [dict get $cells $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            lappend changed $inst
        }
    }
    return $changed
}

remove_fillers
global_route -start_incremental
set round_start [snapshot]

# ----------------------------------------------------------------------------
# Read-data registers beside their pins
# ----------------------------------------------------------------------------

set removed {}
set dropped_nets {}
foreach move $moves {
    lassign $move register pin_iterm repeaters new_x new_y sram action
    if {$action ne "move"} continue
    set d_iterm [$register findITerm D]
    $d_iterm disconnect
    foreach repeater $repeaters {
        foreach iterm [$repeater getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { lappend dropped_nets $net }
        }
        lappend removed [$repeater getName]
        odb::dbInst_destroy $repeater
    }
    $d_iterm connect [$pin_iterm getNet]
    $register setLocation $new_x $new_y
    $register setPlacementStatus PLACED
}

# Clock branches: the moved registers of each SRAM, in groups along its read
# edge, each on a new clock buffer or clock gate copy
set branches {}
if {$clock_mode eq "branch"} {
    set groups [dict create]
    foreach move $moves {
        lassign $move register pin_iterm repeaters new_x new_y sram
        dict lappend groups [$sram getName] [list $new_x $new_y $register]
    }
    dict for {sram_name members} $groups {
        lassign [dict get $branch_nets $sram_name] source delay
        set members [lsort -integer -index 0 $members]

        # The delay cell and a trunk buffer stand beside the driver of the
        # source net, so that the tree's own net gains only a short stub (a
        # stub to the registers slowed the tree's other leaves past its
        # limits); the trunk runs to leaf buffers among the registers, so that
        # their clock pins see a short net (a buffer beside the driver left
        # them at 235 to 450 ps of slew at the typical corner).
        set anchor [[driver_of $source] getInst]
        lassign [$anchor getLocation] anchor_x anchor_y
        set chain {}
        if {$delay ne ""} { lappend chain $delay }
        lappend chain $trunk_master
        foreach master $chain {
            set name sram_read_clock_[llength $branches]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            [$cell findITerm A] connect $source
            [$cell findITerm X] connect $net
            $cell setLocation $anchor_x $anchor_y
            $cell setPlacementStatus PLACED
            dict set frozen net:${name}_net $net
            dict set frozen inst:$name $cell
            lappend branches $cell
            set source $net
        }
        set count [expr {int(ceil([llength $members] / double($branch_sinks)))}]
        set size [expr {int(ceil([llength $members] / double($count)))}]
        for {set first 0} {$first < [llength $members]} {incr first $size} {
            set group [lrange $members $first [expr {$first + $size - 1}]]
            set name sram_read_clock_[llength $branches]
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $branch_master] $name]
            [$buffer findITerm A] connect $source
            [$buffer findITerm X] connect $net
            set x [expr {round([tcl::mathop::+ {*}[lmap member $group {lindex $member 0}]] / double([llength $group]))}]
            $buffer setLocation $x [lindex [lindex $group 0] 1]
            $buffer setPlacementStatus PLACED
            foreach member $group {
                set clock_pin [[lindex $member 2] findITerm CLK]
                $clock_pin disconnect
                $clock_pin connect $net
            }
            dict set frozen net:${name}_net $net
            dict set frozen inst:$name $buffer
            lappend branches $buffer
        }
    }
}
puts "STAGE clock branches: [llength $branches] new clock buffers"

# Nets left with no pin once the repeaters are gone
set dropped 0
foreach net [lsort -unique $dropped_nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped
    }
}
puts "STAGE moved $moving registers, removed [llength $removed] repeaters and $dropped nets"

# ----------------------------------------------------------------------------
# Repairs and routing, in rounds until the routed layout is clean
# ----------------------------------------------------------------------------

# The read pins' own transition is the macro's, so their nets are kept as
# they are, and the read paths, which no repair reaches, are set aside while
# the repairs work on the rest.
set read_nets {}
dict for {pin entry} $chains {
    set net [[lindex $entry 0] getNet]
    if {![$net isDoNotTouch]} { lappend read_nets $net }
}
set read_pins [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction==output"]

proc repair_round {round parasitics} {
    dict for {key object} $::frozen { $object setDoNotTouch 1 }
    foreach net $::read_nets { $net setDoNotTouch 1 }
    set_false_path -through $::read_pins

    # The margins cover the routed wires' detours, which estimates leave out.
    # After the first round only the nets that still violate are open to
    # repair_design, whose margins act on every net it may change.
    if {$parasitics eq "placement"} { estimate_parasitics -placement }
    set held {}
    if {$round > 1} {
        set open [dict create]
        foreach name [violating_nets] { dict set open $name 1 }
        foreach net [[ord::get_db_block] getNets] {
            if {[$net isSpecial] || [$net isDoNotTouch] || [dict exists $open [string map {\\ ""} [$net getName]]]} continue
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    set margin [expr {$round > 1 ? 40 : 20}]
    repair_design -slew_margin $margin -cap_margin $margin
    foreach net $held { $net setDoNotTouch 0 }
    if {[worst_slack -max -corner slow] < $::setup_margin} {
        stage_repair_setup $::setup_margin
    }
    stage_repair_hold $::hold_margin

    unset_path_exceptions -through $::read_pins
    foreach net $::read_nets { $net setDoNotTouch 0 }
    dict for {key object} $::frozen { $object setDoNotTouch 0 }
}

# Only cells changed since the round began move in legalization. The padding
# holds for them; the released layout keeps antenna diodes that its last
# repair put beside tie cells, which the placement check would refuse.
proc legalize_round {start} {
    set block [ord::get_db_block]
    set fresh [dict create]
    foreach inst [changed_since $start] { dict set fresh [$inst getName] 1 }
    set locked {}
    foreach inst [$block getInsts] {
        if {[dict exists $fresh [$inst getName]] || [[$inst getMaster] isFiller]} continue
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    source $::env(FLOW_DIR)/tie_padding.tcl
    detailed_placement
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    check_placement -verbose
    foreach inst $locked { $inst setPlacementStatus PLACED }
}

# Wires of the nets whose pins changed or moved since the round began, then
# the route
proc route_round {start round} {
    set touched [dict create]
    foreach inst [changed_since $start] {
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
    puts "STAGE round $round: [dict size $touched] nets rerouted"
    global_route -end_incremental

    source $::env(FLOW_DIR)/detail_route_setup.tcl
    detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
        -output_drc $::reports/sram_stage_drc.rpt -verbose 1

    # Rerouted long nets can break antenna ratios again
    for {set pass 0} {$pass < 3 && [check_antennas] > 0} {incr pass} {
        repair_antennas -iterations 5 -ratio_margin 30
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 \
            -output_drc $::reports/sram_stage_drc.rpt -verbose 1
    }
    source $::env(FLOW_DIR)/detail_route_finish.tcl

    filler_placement sky130_fd_sc_hd__fill_*
    global_connect
}

# A round is clean when the routed wires show no new electrical violation
# and no miss outside the read
proc round_clean {} {
    set_false_path -through $::read_pins
    set clean [expr {[llength [violating_nets]] == 0 && [worst_slack -max -corner slow] >= 0.0 \
        && [worst_slack -min -corner fast] >= 0.0}]
    unset_path_exceptions -through $::read_pins
    return $clean
}

for {set round 1} {$round <= 8} {incr round} {
    if {$round > 1} {
        remove_fillers
        global_route -start_incremental
        set round_start [snapshot]
    }
    repair_round $round [expr {$round == 1 ? "placement" : "extracted"}]
    legalize_round $round_start
    route_round $round_start $round
    extract_corners round$round
    class_state round$round
    if {[round_clean]} break
}

check_placement -verbose

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

# Where the moved registers landed
set landed [open $reports/sram_stage_moves.txt w]
foreach move $moves {
    lassign $move register pin_iterm repeaters new_x new_y
    lassign [$register getLocation] x y
    lassign [centre $pin_iterm] pin_x pin_y
    puts $landed [format "%-58s pin %-8s %8.1f um from its pin" [$register getName] \
        [[$pin_iterm getMTerm] getName] [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]]
}
close $landed

extract_corners stage
class_state after

set added {}
set resized {}
set moved {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        lappend added $inst
        continue
    }
    lassign [dict get $base_cells $name] base_master base_location
    if {$base_master ne [$master getName]} { lappend resized $inst }
    if {$base_location ne [$inst getLocation]} { lappend moved $inst }
}
set spent [expr {[llength $added] + [llength $moved]}]
puts "STAGE changes: [llength $added] added, [llength $resized] resized, [llength $moved] moved,\
      [llength $removed] removed; $spent of $budget cells in the budget"
if {$spent > $budget} {
    utl::error FLW 950 "the stage adds or moves $spent cells, over the budget of $budget"
}

write_db $results/6_final.odb
write_def $results/6_final.def
