# ----------------------------------------------------------------------------
# reset_trees.tcl : buffer trees for the reset pin and unit resets
# ----------------------------------------------------------------------------

# Each reset bypass multiplexer drives one reset net, and the rst_n port net
# drives the bypasses and the first synchronizer. Placement and repair would
# otherwise buffer these nets for slew alone, into chains that nothing times
# while scan_mode is held. Here every such net is stripped of its buffers and
# rebuilt as a tree of clusters by location, then kept from later repair.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set ::dbu $dbu

# Tree shape: loads and span (half perimeter, um) of a leaf net and of an
# upper net, and cells
set ::leaf_fanout  24
set ::leaf_span    [expr {250 * $dbu}]
set ::upper_fanout 8
set ::upper_span   [expr {700 * $dbu}]
set ::trunk_step   [expr {600 * $dbu}]
set ::leaf_master  [$db findMaster sky130_fd_sc_hd__buf_6]
set ::upper_master [$db findMaster sky130_fd_sc_hd__buf_12]
set ::root_master [$db findMaster sky130_fd_sc_hd__buf_16]
set mux_master   [$db findMaster sky130_fd_sc_hd__mux2_8]

# With RESET_TREE_WIDE_TOP=1, top loads that lie too far apart to group
# within upper_span are grouped within up to four times that, so that no
# single net has to span them all.
set ::wide_top [expr {[info exists ::env(RESET_TREE_WIDE_TOP)] && $::env(RESET_TREE_WIDE_TOP) eq "1"}]

proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc pin_location {iterm} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Loads below a net, through the buffers that placement put on it
proc tree_loads {net buffers_name} {
    upvar 1 $buffers_name buffers
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst] && ![$inst isDoNotTouch]} {
            lappend buffers $inst
            lappend loads {*}[tree_loads [[$inst findITerm X] getNet] buffers]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc span {items} {
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Loads split by halves along the wider side until each group is small and
# close enough
proc cluster {items limit reach} {
    if {[llength $items] <= 1 || ([llength $items] <= $limit && [span $items] <= $reach)} {
        return [list $items]
    }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set items [lsort -integer -index $axis $items]
    set groups [expr {max(2, ([llength $items] + $limit - 1) / $limit)}]
    set half [expr {(($groups + 1) / 2) * [llength $items] / $groups}]
    return [concat [cluster [lrange $items 0 $half-1] $limit $reach] [cluster [lrange $items $half end] $limit $reach]]
}

# One level: a buffer at the middle of each group, driving it
proc add_level {block net items limit reach master prefix} {
    set inputs {}
    set index 0
    foreach group [cluster $items $limit $reach] {
        set xs [lmap item $group { lindex $item 1 }]
        set ys [lmap item $group { lindex $item 2 }]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set buffer [odb::dbInst_create $block $master "${prefix}_$index"]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${prefix}_${index}_net"]
        [$buffer findITerm X] connect $branch
        foreach item $group {
            set iterm [lindex $item 0]
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        lappend inputs [list [$buffer findITerm A] $x $y]
        lappend ::reset_tree_cells $buffer
        lappend ::reset_tree_nets $branch
        incr index
    }
    return $inputs
}

# Repeaters from the driver to a tree whose top lies far from it
proc add_trunk {block net items prefix} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} {
        set driver [lindex [$net getBTerms] 0]
        set box [$driver getBBox]
        set from [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    } else {
        set from [pin_location $driver]
    }
    set all [concat $items [list [list $driver {*}$from]]]
    if {[span $all] <= $::upper_span} { return 0 }

    lassign $from x0 y0
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set x1 [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y1 [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set steps [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / double($::trunk_step)))}]
    set loads [lmap item $items { lindex $item 0 }]
    for {set step $steps} {$step >= 1} {incr step -1} {
        set x [expr {$x0 + ($x1 - $x0) * $step / $steps}]
        set y [expr {$y0 + ($y1 - $y0) * $step / $steps}]
        set buffer [odb::dbInst_create $block $::root_master "${prefix}_trunk$step"]
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block "${prefix}_trunk${step}_net"]
        [$buffer findITerm X] connect $branch
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $branch
        }
        [$buffer findITerm A] connect $net
        set loads [list [$buffer findITerm A]]
        lappend ::reset_tree_cells $buffer
        lappend ::reset_tree_nets $branch
    }
    return $steps
}

# Rebuild the tree of one net, returning its depth in buffers
proc rebuild {block net prefix} {
    set buffers {}
    set loads [tree_loads $net buffers]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        if {$output ne "NULL" && [llength [$output getITerms]] == 0} { odb::dbNet_destroy $output }
    }
    set items [lmap iterm $loads { list $iterm {*}[pin_location $iterm] }]
    set level 0
    if {[llength $items] > $::upper_fanout || [span $items] > $::upper_span} {
        set items [add_level $block $net $items $::leaf_fanout $::leaf_span $::leaf_master ${prefix}_leaf]
        incr level
    }
    while {[llength $items] > $::upper_fanout || [span $items] > $::upper_span} {
        set reach $::upper_span
        if {$::wide_top} {
            while {[llength [cluster $items $::upper_fanout $reach]] == [llength $items] && $reach < 4 * $::upper_span} {
                set reach [expr {2 * $reach}]
            }
        }
        if {[llength [cluster $items $::upper_fanout $reach]] == [llength $items]} break
        set items [add_level $block $net $items $::upper_fanout $reach $::upper_master ${prefix}_upper$level]
        incr level
    }
    set trunk [add_trunk $block $net $items $prefix]
    lappend ::reset_tree_nets $net
    puts [format "reset tree %-24s %4d loads, %2d buffers removed, %d levels, %d repeaters" \
        $prefix [llength $loads] [llength $buffers] $level $trunk]
    return $level
}

set ::reset_tree_cells {}
set ::reset_tree_nets  {}

# Unit resets: the multiplexer behind each second stage
set roots {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^u_unit_reset\\?\[(\d+)\\?\]\.u_stage\.second_stage|^(u_reset_sync)\.second_stage} $name -> unit sync]} continue
    set label [expr {$unit ne "" ? "reset_tree_unit$unit" : "reset_tree_sync"}]
    set buffers {}
    set mux ""
    foreach iterm [tree_loads [[$inst findITerm Q] getNet] buffers] {
        if {[string match sky130_fd_sc_hd__mux2_* [[[$iterm getInst] getMaster] getName]]} {
            set mux [$iterm getInst]
        }
    }
    if {$mux eq ""} {
        utl::error FLW 940 "no reset bypass multiplexer behind $name"
    }
    $mux swapMaster $mux_master
    lappend roots [list $label [[$mux findITerm X] getNet]]
}
if {[llength $roots] < 2} {
    utl::error FLW 941 "found [llength $roots] reset bypass multiplexers"
}

# The rst_n port: behind its port buffer, with a strong one in its place
set port_net [[$block findBTerm rst_n] getNet]
set port_buffer ""
foreach iterm [$port_net getITerms] {
    if {[is_buffer [$iterm getInst]]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq "" || [llength [$port_net getITerms]] != 1} {
    utl::error FLW 942 "rst_n has no single port buffer"
}
$port_buffer swapMaster $::root_master
lappend roots [list reset_tree_port [[$port_buffer findITerm X] getNet]]

foreach root $roots {
    rebuild $block [lindex $root 1] [lindex $root 0]
}

# Later repair keeps the trees as built
set_dont_touch [lmap net $::reset_tree_nets { $net getName }]
set_dont_touch [lmap inst $::reset_tree_cells { $inst getName }]
puts "reset trees: [llength $roots] nets, [llength $::reset_tree_cells] buffers"
