# ----------------------------------------------------------------------------
# revision_1_1.tcl : revision 1.1 in metal on spare cells
# ----------------------------------------------------------------------------

# The patch of revision 1.1, on the routed 12.5 ns database. It only rewires
# spare cells of the base: no cell is added, removed, moved or resized, and
# only the nets whose pins change are routed again, on met1 to met3.

set results $::env(REV_RESULTS)
set reports $::env(REV_REPORTS)
file mkdir $results $reports

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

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

proc report_state {label} {
    puts [format "REV %-6s setup slow WNS %7.3f | hold fast WNS %7.3f | slew %d cap %d fanout %d" $label \
        [worst_slack -max -corner slow] [worst_slack -min -corner fast] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    set file $::reports/revision_1_1_$label.rpt
    report_checks -path_delay max -corner slow -group_path_count 20 -format end > $file
    report_checks -path_delay min -corner fast -group_path_count 20 -format end >> $file
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# A register by its RTL name, with or without the bus escapes, and with the
# suffix of its cell type
proc register {rtl_name} {
    if {![info exists ::registers]} {
        set ::registers [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            regsub {\$.*$} $name {} name
            dict lappend ::registers $name $inst
        }
    }
    set found [expr {[dict exists $::registers $rtl_name] ? [dict get $::registers $rtl_name] : {}}]
    if {[llength $found] != 1} {
        utl::error FLW 960 "[llength $found] registers match $rtl_name"
    }
    return [lindex $found 0]
}

proc output_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { utl::error FLW 961 "[$inst getName]/$pin is not connected" }
    return $net
}

# A cell of the synthesized netlist, checked against what the patch expects
proc netlist_cell {name master inputs} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL" || ![string match $master [[$inst getMaster] getName]]} {
        utl::error FLW 962 "cell $name of the patch is missing or not a $master"
    }
    dict for {pin net} $inputs {
        if {[[$inst findITerm $pin] getNet] ne $net} {
            utl::error FLW 963 "$name/$pin is not on [$net getName]"
        }
    }
    return $inst
}

# Loads of a net outside the scan path: not scan inputs, and not hold
# buffers that lead only to scan inputs
proc functional_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} continue
        if {[regexp {__(buf|clkbuf|dlygate)} [[$inst getMaster] getName]] && \
                [llength [functional_loads [output_net $inst X]]] == 0} continue
        lappend loads $iterm
    }
    return $loads
}

proc centre {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    utl::error FLW 964 "net [$net getName] has no driver"
}

# The nearest free spare of a kind: all its inputs still on its tie net
proc free_spare {kind x y {only ""}} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp "^spare_(\\d+)_${kind}_\\d+$" $name -> cluster]} continue
        if {[dict exists $::used $name] || ($only ne "" && $cluster ne $only)} continue
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $inst $cluster] }
    }
    if {$best eq ""} { utl::error FLW 965 "no free spare $kind left" }
    return [lrange $best 1 2]
}

# Whether a net has wires on met4, which the revision must keep
proc has_met4 {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set layers [lmap box [[$shape getTechVia] getBoxes] { [$box getTechLayer] getName }]
        } else {
            set layers [list [[$shape getTechLayer] getName]]
        }
        if {"met4" in $layers} { return 1 }
    }
    return 0
}

# A copy of a signal, of the given polarity and without met4 wires, behind
# buffers and inverters, whichever has its driver nearest a point
proc copy_near {net polarity x y} {
    set queue [list [list $net 0]]
    set best ""
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry candidate inverted
        if {[dict exists $seen [$candidate getName]]} continue
        dict set seen [$candidate getName] 1
        if {$inverted == $polarity && ![has_met4 $candidate]} {
            set box [[[driver_iterm $candidate] getInst] getBBox]
            set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
            if {$best eq "" || $distance < [lindex $best 1]} { set best [list $candidate $distance] }
        }
        foreach iterm [$candidate getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[regexp {__(buf|clkbuf)_} $master]} {
                lappend queue [list [output_net [$iterm getInst] X] $inverted]
            } elseif {[regexp {__(inv|clkinv)_} $master]} {
                lappend queue [list [output_net [$iterm getInst] Y] [expr {!$inverted}]]
            }
        }
    }
    if {$best eq ""} { utl::error FLW 975 "no copy of [$net getName] without met4 wires" }
    return [lindex $best 0]
}

# The nearest cluster that still holds the given spares
proc cluster_with {kinds x y} {
    set needed [dict create]
    foreach kind $kinds { dict incr needed $kind }
    set free [dict create]
    set where [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![regexp {^spare_(\d+)_([a-z0-9]+_\d+)_\d+$} $name -> cluster kind]} continue
        if {[dict exists $::used $name]} continue
        dict incr free $cluster,$kind
        if {$kind eq "conb_1" || ![dict exists $where $cluster]} {
            set box [$inst getBBox]
            dict set where $cluster [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
        }
    }
    set best ""
    dict for {cluster distance} $where {
        set enough 1
        dict for {kind count} $needed {
            if {![dict exists $free $cluster,$kind] || [dict get $free $cluster,$kind] < $count} { set enough 0 }
        }
        if {$enough && ($best eq "" || $distance < [lindex $best 1])} { set best [list $cluster $distance] }
    }
    if {$best eq ""} { utl::error FLW 974 "no cluster holds the spares $kinds" }
    return [lindex $best 0]
}

# One patch gate: a spare of the kind, its inputs on the given nets, its
# output driving the given loads. Inputs left out stay on the tie net. The
# spare is taken near the drivers of its inputs (or of those named in near),
# many of them flops of the smallest drive, so that its own output carries
# the long wire. Inputs are joined to their nets later, by join_inputs.
proc patch_gate {label kind inputs loads {only ""} {near {}}} {
    set pins {}
    dict for {pin net} $inputs {
        if {[llength $near] == 0 || $net in $near} { lappend pins [driver_iterm $net] }
    }
    lassign [centre $pins] x y
    lassign [free_spare $kind $x $y $only] inst cluster
    dict set ::used [$inst getName] [list $label $cluster]
    $inst setDoNotTouch 0
    dict for {pin net} $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        dict set ::cut [$tie getName] 1
        lappend ::joins [list $iterm $net]
    }
    set output [odb::dbNet_create [ord::get_db_block] "rev11_$label"]
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getIoType] eq "OUTPUT"} { [$inst findITerm [$mterm getName]] connect $output }
    }
    foreach iterm $loads {
        dict set ::cut [[$iterm getNet] getName] 1
        $iterm disconnect
        $iterm connect $output
    }
    dict set ::cut [$output getName] 1
    $inst setDoNotTouch 1
    puts [format "REV gate %-16s %-9s %-28s cluster %2s" $label $kind [$inst getName] $cluster]
    return $output
}

# Inputs of the patch gates, on new nets or nets that lost pins (which the
# incremental route takes up again whole), or else on nets that only gain a
# pin. The second kind is joined after the incremental route, so that those
# nets keep every wire and the router only adds a branch.
proc join_inputs {phase} {
    set left {}
    foreach join $::joins {
        lassign $join iterm net
        set cut [dict exists $::cut [$net getName]]
        if {($phase eq "cut") == $cut} {
            set inst [$iterm getInst]
            $inst setDoNotTouch 0
            $iterm connect $net
            $inst setDoNotTouch 1
            dict set ::changed [$net getName] 1
        } else {
            lappend left $join
        }
    }
    set ::joins $left
}

# ----------------------------------------------------------------------------
# Timing ECO database
# ----------------------------------------------------------------------------

define_corners slow fast
foreach file $::env(SLOW_LIB_FILES) { read_liberty -corner slow $file }
foreach file $::env(FAST_LIB_FILES) { read_liberty -corner fast $file }

read_db $::env(REV_BASE)
set block [ord::get_db_block]
set_routing_layers -signal met1-met4 -clock met3-met4
source $::env(PLATFORM_DIR)/setRC.tcl
extract_corners base
set ::clock_tree_built 1
source $::env(REV_SDC)
report_state before

set ::used    [dict create]
set ::changed [dict create]
set ::cut     [dict create]
set ::joins   {}
set base_cells [dict create]
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
global_route -start_incremental

# ----------------------------------------------------------------------------
# Depth 0 with confidence 0
# ----------------------------------------------------------------------------

# Each depth bit of the output and spare word registers is loaded from an
# a22o whose A inputs select the new pixel and whose B inputs, on the
# inverted select, the spare word. Gating the select of the depth bits with
# the OR of the confidence register zeroes the new pixel's depth and leaves
# the spare word's path as it is. The OR is built from the kinds that one
# cluster holds; an a21oi with both AND inputs on one net is a NOR2.
set c {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend c [output_net [register "u_depth.px_conf\[$bit\]"] Q]
}
lassign [centre [lmap net $c { driver_iterm $net }]] x y
set home [cluster_with {nor2_2 nor2_2 or2_2 inv_2 a21oi_2 and2_2 and2_2 nand2_2 buf_8} $x $y]
set none01 [patch_gate conf_none01 nor2_2  [dict create A [lindex $c 0] B [lindex $c 1]] {} $home]
set none23 [patch_gate conf_none23 nor2_2  [dict create A [lindex $c 2] B [lindex $c 3]] {} $home]
set any45  [patch_gate conf_any45  or2_2   [dict create A [lindex $c 4] B [lindex $c 5]] {} $home]
set none45 [patch_gate conf_none45 inv_2   [dict create A $any45] {} $home]
set none67 [patch_gate conf_none67 a21oi_2 [dict create A1 [lindex $c 6] A2 [lindex $c 6] B1 [lindex $c 7]] {} $home]
set none03 [patch_gate conf_none03 and2_2  [dict create A $none01 B $none23] {} $home]
set none47 [patch_gate conf_none47 and2_2  [dict create A $none45 B $none67] {} $home]
set any_raw [patch_gate conf_any_raw nand2_2 [dict create A $none03 B $none47] {} $home]
set any     [patch_gate conf_any buf_8 [dict create A $any_raw] {} $home]

# Select nets of the depth bits, each gated once and buffered where it has
# many depth bits
set selects [dict create]
for {set bit 0} {$bit < 16} {incr bit} {
    set depth [output_net [register "u_depth.px_depth\[$bit\]"] Q]
    set loads [functional_loads $depth]
    if {[llength $loads] != 2} {
        utl::error FLW 966 "px_depth\[$bit\] has [llength $loads] loads outside the scan path, not 2"
    }
    foreach iterm $loads {
        set mux [$iterm getInst]
        if {![string match sky130_fd_sc_hd__a22o_* [[$mux getMaster] getName]] || [[$iterm getMTerm] getName] ne "A2"} {
            utl::error FLW 967 "px_depth\[$bit\] reaches [$mux getName]/[[$iterm getMTerm] getName], not an a22o A2"
        }
        dict lappend selects [[[$mux findITerm A1] getNet] getName] [$mux findITerm A1]
    }
}
if {[dict size $selects] > 4} {
    utl::error FLW 968 "the depth bits have [dict size $selects] select nets, over 4"
}
set index 0
dict for {name pins} $selects {
    if {[llength $pins] > 8} {
        set gated [patch_gate depth_select$index and2_2 [dict create A [$block findNet $name] B $any] {}]
        patch_gate depth_select${index}_buffer buf_8 [dict create A $gated] $pins
    } else {
        patch_gate depth_select$index and2_2 [dict create A [$block findNet $name] B $any] $pins
    }
    incr index
}

# ----------------------------------------------------------------------------
# ID register value
# ----------------------------------------------------------------------------

# Read data bits 0 and 1 are loaded on an access, the term of _34923_, and
# _34893_ decodes address 0 in the synthesized netlist. The load term is a
# NOR of the inverted access term and the inverted decode, from the copies
# without met4 wires nearest bit 1, made beside bit 1 and driven to bit 0 by
# a buffer. The decode copy is a weak one some way off, so it gets a buffer
# by its driver. The proof of the patched netlist against the RTL covers
# these choices.
set read_low  [register "u_regs.reg_rdata\[0\]"]
set read_next [register "u_regs.reg_rdata\[1\]"]
set low_d  [[$read_low findITerm D] getNet]
set next_d [[$read_next findITerm D] getNet]
set request [output_net [register u_regs.u_request_sync.sync_out] Q]
set armed   [output_net [register u_regs.armed] Q]
set ack     [output_net [register u_regs.reg_ack] Q]
set access_term [output_net [netlist_cell _34923_ sky130_fd_sc_hd__and3b_* \
    [dict create A_N $ack B $armed C $request]] X]
set decode [output_net [netlist_cell _34893_ sky130_fd_sc_hd__* {}] X]
lassign [centre [list [$read_next findITerm D]]] x y
set no_access [copy_near $access_term 1 $x $y]
set no_hit    [copy_near $decode 1 $x $y]

set hit_far   [patch_gate no_hit_far  buf_2  [dict create A $no_hit] {}]
set id_load   [patch_gate id_load     nor2_2 [dict create A $no_access B $hit_far] {} "" [list $no_access]]
patch_gate read_bit1 or2_2 [dict create A $next_d B $id_load] [list [$read_next findITerm D]] "" [list $next_d]
set id_load_n [patch_gate id_load_n   inv_2  [dict create A $id_load] {}]
set id_load_far [patch_gate id_load_far buf_8 [dict create A $id_load_n] {}]
patch_gate read_bit0 and2_2 [dict create A $low_d B $id_load_far] [list [$read_low findITerm D]] "" [list $low_d]

# ----------------------------------------------------------------------------
# Wiring of the changed nets
# ----------------------------------------------------------------------------

# The incremental route takes up again, whole, the nets whose pins changed.
# The nets that only gain a pin get it after that, so that they keep every
# wire and the router only adds the branch. Neither kind may have met4 wires
# (the base keeps short nets off met4 for this). Every other net is made
# special for the route, which holds its wires as they are, and the route
# stays on met1 to met3.
join_inputs cut
set extended [lsort -unique [lmap join $::joins { [lindex $join 1] getName }]]
foreach name $extended {
    if {[has_met4 [$block findNet $name]]} {
        utl::error FLW 976 "net $name, which gains a pin, has met4 wires"
    }
}
set rerouted {}
dict for {name value} $::cut {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    lappend rerouted $name
    if {[has_met4 $net]} {
        utl::error FLW 969 "net $name, whose pins change, has met4 wires"
    }
}
set_net_routing -layers met1-met3 $rerouted
global_route -end_incremental
join_inputs gain
set_net_routing -layers met1-met3 $extended
set ::changed [dict merge $::changed $::cut]

set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $::changed [$net getName]]} continue
    $net setSpecial
    lappend held $net
}
puts "REV nets rerouted: [llength $rerouted], nets extended: [llength $extended], nets held: [llength $held]"

source $::env(FLOW_DIR)/detail_route_setup.tcl
detailed_route -top_routing_layer met3 -output_drc $reports/revision_1_1_drc.rpt -bridge_antennas -verbose 1
source $::env(FLOW_DIR)/detail_route_finish.tcl
foreach net $held { $net clearSpecial }

# Antennas are cured in metal alone, by the router's layer jumps
set antennas [check_antennas]
if {$antennas > 0} {
    utl::error FLW 978 "$antennas antenna violations are left on the patch"
}

# No cell may have changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        utl::error FLW 971 "cell $name was added"
    }
    if {[list [[$inst getMaster] getName] [$inst getLocation]] ne [dict get $base_cells $name]} {
        utl::error FLW 972 "cell $name was changed or moved"
    }
    dict unset base_cells $name
}
if {[dict size $base_cells] > 0} {
    utl::error FLW 973 "[dict size $base_cells] cells were removed"
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

extract_corners rev11
report_state after
puts "REV spares used: [dict size $::used]"
dict for {name use} $::used {
    puts "REV used $name for [lindex $use 0] in cluster [lindex $use 1]"
}
write_db $results/6_final.odb
write_def $results/6_final.def
