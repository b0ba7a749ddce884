# ----------------------------------------------------------------------------
# clock_tree.tcl : clk trunk, channel H-tree and clock gate copies
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] tie_padding.tcl]

namespace eval clock_tree {

# A setting from the environment, or its default
proc setting {name default} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return $default
}

# Cells and channel map
variable buffer_cell   sky130_fd_sc_hd__clkbuf_16
variable grid_pitch    20.0

# Gate copies and leaves (registers; reach in um)
variable gate_fanout   [setting CLOCK_GATE_FANOUT 10]
variable gate_reach    60.0
variable leaf_fanout   20
variable leaf_limit    28
variable leaf_reach    100.0

# Leaf groups wider than this (um) are split; 0 leaves them as grouped
variable leaf_span     [setting CLOCK_LEAF_SPAN 0]

# Taps, hubs and trunk (weights in register loads, reach in um)
variable tap_weight    160
variable copy_weight   16
variable macro_weight  4
variable tap_reach     300.0
variable taps_per_hub  8
variable trunk_reach   1100.0

# Branches: 1 puts each bank's accumulator registers and SRAM clock pins
# under a hub of their own; 1 hangs each spare flop on the nearest register
# leaf, or on a leaf of its own where none is near
variable bank_branches [setting CLOCK_BANK_BRANCHES 0]
variable spare_on_leaf [setting CLOCK_SPARE_ON_LEAF 0]

# 1 keeps hubs out of soft-blocked channels narrower than 100 um, such as
# the gap between a bank row and the line buffers
variable hub_clear     [setting CLOCK_HUB_CLEAR 0]

# Longest tap net from a hub (um); 0 leaves the hub where bar and tap nets
# balance. A hub that no place within reach of all its taps serves keeps
# the balanced place.
variable hub_tap_reach [setting CLOCK_HUB_TAP_REACH 0]

# Tap groups below this share of tap_weight join a neighbour however far;
# 1 gives every SRAM clock pin a leaf of its own beside the pin
variable tap_tiny      [setting CLOCK_TAP_TINY 0.25]
variable macro_leaves  [setting CLOCK_MACRO_LEAVES 0]

# Slew limits at the slow corner (ns)
# Registers get 0.18 ns, which is about 0.11 ns at the typical corner and
# leaves room under the 150 ps that sign-off allows there.
variable leaf_slew     0.18
variable tap_slew      0.45

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc microns {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc iterm_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [microns $x] [microns $y]]
}

# Channel map: grid cells clear of macros and hard blockages
proc build_map {} {
    variable grid_pitch
    variable map_x0
    variable map_y0
    variable map_nx
    variable map_ny
    variable free
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set map_x0 [microns [$core xMin]]
    set map_y0 [microns [$core yMin]]
    set map_nx [expr {int(floor([microns [$core dx]] / $grid_pitch))}]
    set map_ny [expr {int(floor([microns [$core dy]] / $grid_pitch))}]

    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set free [lrepeat [expr {$map_nx * $map_ny}] 1]
    foreach box $boxes {
        foreach cell [cells_in {*}$box] { lset free $cell 0 }
    }
}

# Map cells whose centres lie in a box given in database units
proc cells_in {left bottom right top} {
    variable grid_pitch
    variable map_x0
    variable map_y0
    variable map_nx
    variable map_ny
    lassign [lmap value [list $left $bottom $right $top] { microns $value }] left bottom right top
    set i0 [expr {max(0, int(ceil(($left - $map_x0) / $grid_pitch - 0.5)))}]
    set i1 [expr {min($map_nx - 1, int(floor(($right - $map_x0) / $grid_pitch - 0.5)))}]
    set j0 [expr {max(0, int(ceil(($bottom - $map_y0) / $grid_pitch - 0.5)))}]
    set j1 [expr {min($map_ny - 1, int(floor(($top - $map_y0) / $grid_pitch - 0.5)))}]
    set cells {}
    for {set j $j0} {$j <= $j1} {incr j} {
        for {set i $i0} {$i <= $i1} {incr i} { lappend cells [expr {$j * $map_nx + $i}] }
    }
    return $cells
}

proc cell_of {x y} {
    variable grid_pitch
    variable map_x0
    variable map_y0
    variable map_nx
    variable map_ny
    set i [expr {min($map_nx - 1, max(0, int(($x - $map_x0) / $grid_pitch)))}]
    set j [expr {min($map_ny - 1, max(0, int(($y - $map_y0) / $grid_pitch)))}]
    return [expr {$j * $map_nx + $i}]
}

proc cell_xy {cell} {
    variable grid_pitch
    variable map_x0
    variable map_y0
    variable map_nx
    return [list [expr {$map_x0 + ($cell % $map_nx + 0.5) * $grid_pitch}] \
                 [expr {$map_y0 + ($cell / $map_nx + 0.5) * $grid_pitch}]]
}

proc neighbours {cell} {
    variable map_nx
    variable map_ny
    set i [expr {$cell % $map_nx}]
    set j [expr {$cell / $map_nx}]
    set result {}
    if {$i > 0} { lappend result [expr {$cell - 1}] }
    if {$i < $map_nx - 1} { lappend result [expr {$cell + 1}] }
    if {$j > 0} { lappend result [expr {$cell - $map_nx}] }
    if {$j < $map_ny - 1} { lappend result [expr {$cell + $map_nx}] }
    return $result
}

# Nearest free cell, by rings on the grid
proc free_cell {x y} {
    variable free
    set start [cell_of $x $y]
    set seen [dict create $start 1]
    set queue [list $start]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set cell [lindex $queue $head]
        if {[lindex $free $cell]} { return $cell }
        foreach next [neighbours $cell] {
            if {![dict exists $seen $next]} {
                dict set seen $next 1
                lappend queue $next
            }
        }
    }
    utl::error FLW 910 "no free cell for the clock tree near ($x, $y)"
}

# A point, or the centre of the nearest free cell where it is blocked
proc free_point {x y} {
    variable free
    if {[lindex $free [cell_of $x $y]]} { return [list $x $y] }
    return [cell_xy [free_cell $x $y]]
}

# Distances in channel steps from one cell over free cells; -1 where unreached
proc distances {source} {
    variable free
    variable map_nx
    variable map_ny
    set distance [lrepeat [expr {$map_nx * $map_ny}] -1]
    lset distance $source 0
    set queue [list $source]
    for {set head 0} {$head < [llength $queue]} {incr head} {
        set cell [lindex $queue $head]
        set step [expr {[lindex $distance $cell] + 1}]
        foreach next [neighbours $cell] {
            if {[lindex $free $next] && [lindex $distance $next] < 0} {
                lset distance $next $step
                lappend queue $next
            }
        }
    }
    return $distance
}

# Path of cells from a cell back down a distance map to its source
proc path_to_source {distance cell} {
    set path [list $cell]
    while {[lindex $distance $cell] > 0} {
        set here [lindex $distance $cell]
        foreach next [neighbours $cell] {
            if {[lindex $distance $next] == $here - 1} { set cell $next; break }
        }
        lappend path $cell
    }
    return $path
}

# Split weighted points {x y weight item} into compact groups of at most
# limit weight, always across the longer side at the weighted median.
proc bisect {points limit} {
    set total 0.0
    foreach point $points { set total [expr {$total + [lindex $point 2]}] }
    if {$total <= $limit || [llength $points] < 2} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -real -index $axis $points]
    set parts [expr {int(ceil($total / $limit))}]
    set share [expr {$total * (($parts + 1) / 2) / double($parts)}]
    set sum 0.0
    set cut 1
    foreach point $sorted {
        set sum [expr {$sum + [lindex $point 2]}]
        if {$sum >= $share} break
        incr cut
    }
    set cut [expr {min($cut, [llength $sorted] - 1)}]
    return [concat [bisect [lrange $sorted 0 $cut-1] $limit] [bisect [lrange $sorted $cut end] $limit]]
}

# Weighted k-means from a farthest-first start, for compact groups
proc kmeans {points count} {
    set count [expr {min($count, [llength $points])}]
    set centres [list [lrange [lindex $points 0] 0 1]]
    set nearest [lmap point $points { expr {1e30} }]
    while {[llength $centres] < $count} {
        lassign [lindex $centres end] cx cy
        set best -1.0
        set index 0
        foreach point $points near $nearest {
            set d [expr {min($near, abs([lindex $point 0] - $cx) + abs([lindex $point 1] - $cy))}]
            lset nearest $index $d
            if {$d > $best} { set best $d; set pick $index }
            incr index
        }
        lappend centres [lrange [lindex $points $pick] 0 1]
    }
    for {set round 0} {$round < 20} {incr round} {
        set members [dict create]
        foreach point $points {
            lassign $point x y
            set near 1e30
            set index 0
            foreach centre $centres {
                set d [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
                if {$d < $near} { set near $d; set choice $index }
                incr index
            }
            dict lappend members $choice $point
        }
        set moved 0
        set next {}
        for {set index 0} {$index < [llength $centres]} {incr index} {
            if {![dict exists $members $index]} { lappend next [lindex $centres $index]; continue }
            set centre [lrange [centroid [dict get $members $index]] 0 1]
            if {abs([lindex $centre 0] - [lindex $centres $index 0]) + abs([lindex $centre 1] - [lindex $centres $index 1]) > 1.0} {
                set moved 1
            }
            lappend next $centre
        }
        set centres $next
        if {!$moved} break
    }
    return [dict values $members]
}

# Compact groups of about target weight: k-means, then groups over maximum
# split, and light ones joined to their nearest neighbour with room, within
# reach unless they are below the tiny share of the target
proc group_by_weight {points target maximum reach {tiny 0.0}} {
    set total 0.0
    foreach point $points { set total [expr {$total + [lindex $point 2]}] }
    set groups {}
    foreach group [kmeans $points [expr {max(1, int(round($total / $target)))}]] {
        set groups [concat $groups [bisect $group $maximum]]
    }
    set merged 1
    while {$merged && [llength $groups] > 1} {
        set merged 0
        set centres [lmap group $groups { centroid $group }]
        set index 0
        foreach centre $centres {
            lassign $centre x y weight
            if {$weight < 0.4 * $target} {
                set near 1e30
                set other -1
                set candidate 0
                foreach neighbour $centres {
                    set d [expr {abs([lindex $neighbour 0] - $x) + abs([lindex $neighbour 1] - $y)}]
                    set within [expr {$d < $reach || $weight < $tiny * $target}]
                    if {$candidate != $index && $within && $d < $near && [lindex $neighbour 2] + $weight <= $maximum} {
                        set near $d
                        set other $candidate
                    }
                    incr candidate
                }
                if {$other >= 0} {
                    lset groups $other [concat [lindex $groups $other] [lindex $groups $index]]
                    set groups [lreplace $groups $index $index]
                    set merged 1
                    break
                }
            }
            incr index
        }
    }
    return $groups
}

# Groups wider than span (half perimeter, um) halved across their longer
# side until none is
proc split_wide {groups span} {
    set result {}
    foreach group $groups {
        set xs [lmap point $group { lindex $point 0 }]
        set ys [lmap point $group { lindex $point 1 }]
        set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {[llength $group] < 2 || $width + $height <= $span} {
            lappend result $group
            continue
        }
        set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $group]
        set half [expr {[llength $sorted] / 2}]
        set result [concat $result [split_wide [list [lrange $sorted 0 $half-1] [lrange $sorted $half end]] $span]]
    }
    return $result
}

proc centroid {points} {
    set sx 0.0; set sy 0.0; set sw 0.0
    foreach point $points {
        lassign $point x y weight
        set sx [expr {$sx + $x * $weight}]
        set sy [expr {$sy + $y * $weight}]
        set sw [expr {$sw + $weight}]
    }
    return [list [expr {$sx / $sw}] [expr {$sy / $sw}] $sw]
}

proc add_buffer {name master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master $name]
    set dbu [$block getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] \
                      [expr {round($y * $dbu - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc join_pin {inst pin net} {
    [$inst findITerm $pin] connect $net
}

proc move_iterm {iterm net} {
    $iterm disconnect
    $iterm connect $net
}

# Cells that can stand in for a driver: other sizes of a clock gate, or for
# a buffer every clock buffer and clock delay buffer of the library
proc stand_ins {master_name} {
    set cell [lindex [get_lib_cells */$master_name] 0]
    if {[get_property $cell is_buffer]} {
        set pattern */*clk*buf*
    } else {
        set pattern */[regsub {_[0-9]+$} $master_name ""]_*
    }
    set names {}
    foreach candidate [get_lib_cells $pattern] {
        if {[get_property $candidate is_buffer] == [get_property $cell is_buffer] && ![get_property $candidate dont_use]} {
            lappend names [get_name $candidate]
        }
    }
    return [lsort -unique $names]
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}

proc latest_arrival {pins} {
    set latest 0.0
    foreach pin $pins { set latest [expr {max($latest, [get_property $pin arrival_max_rise])}] }
    return $latest
}

proc slowest_edge {pins} {
    set slowest 0.0
    foreach pin $pins { set slowest [expr {max($slowest, [get_property $pin slew_max_rise])}] }
    return $slowest
}

# Slower cells for drivers whose registers see the clock early: each takes
# the stand-in that brings its measure (mean_arrival or latest_arrival of
# its registers) nearest the target without passing it, with its output and
# its registers' clock pins within the slew limits
proc balance_level {drivers measure target output_slew sink_slew} {
    set db [ord::get_db]
    set changed 0
    foreach {inst input pins} $drivers {
        set start [[$inst getMaster] getName]
        set best $start
        set gap [expr {$target - [$measure $pins]}]
        if {$gap < 0.02} continue
        set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
        set output_cap [expr {max($output_slew, [get_property $output slew_max_rise] + 0.01)}]
        set sink_cap [expr {max($sink_slew, [slowest_edge $pins] + 0.01)}]
        foreach size [stand_ins $start] {
            $inst swapMaster [$db findMaster $size]
            set late [expr {$target - [$measure $pins]}]
            if {$late < -0.01 || $late >= $gap} continue
            if {[get_property $output slew_max_rise] > $output_cap || [slowest_edge $pins] > $sink_cap} continue
            set gap $late
            set best $size
        }
        $inst swapMaster [$db findMaster $best]
        if {$best ne $start} { incr changed }
    }
    return $changed
}

# A delay cell in front of each driver that is still early by more than a
# step: of the library's clock buffers and clock delay buffers, the one that
# brings its registers nearest the target without passing it
proc add_delays {drivers target sink_slew buffer_cell prefix} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set candidates [stand_ins $buffer_cell]
    set added {}
    foreach {inst input pins} $drivers {
        set gap [expr {$target - [mean_arrival $pins]}]
        if {$gap < 0.05} continue
        set sink_cap [expr {max($sink_slew, [slowest_edge $pins] + 0.01)}]
        set name "${prefix}_[expr {[llength $added] / 2}]"
        set feed [$input getNet]
        set delay [odb::dbInst_create $block [$db findMaster [lindex $candidates 0]] $name]
        $delay setLocation {*}[$inst getLocation]
        $delay setPlacementStatus PLACED
        set net [add_net $name]
        foreach iterm [$delay getITerms] {
            if {[$iterm isInputSignal]} { $iterm connect $feed }
            if {[$iterm isOutputSignal]} { $iterm connect $net }
        }
        move_iterm $input $net
        set best {}
        foreach size $candidates {
            $delay swapMaster [$db findMaster $size]
            set late [expr {$target - [mean_arrival $pins]}]
            if {$late < -0.01 || $late >= $gap || [slowest_edge $pins] > $sink_cap} continue
            set gap $late
            set best $size
        }
        if {$best eq ""} {
            move_iterm $input $feed
            odb::dbInst_destroy $delay
            odb::dbNet_destroy $net
            continue
        }
        $delay swapMaster [$db findMaster $best]
        lappend added $delay $net
    }
    return $added
}

proc sink_pins {iterms} {
    return [lmap iterm $iterms { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }]
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

proc build {} {
    variable buffer_cell
    variable grid_pitch
    variable gate_fanout
    variable leaf_fanout
    variable copy_weight
    variable leaf_limit
    variable leaf_reach
    variable leaf_span
    variable gate_reach
    variable tap_reach
    variable leaf_slew
    variable tap_slew
    variable tap_weight
    variable taps_per_hub
    variable macro_weight
    variable trunk_reach
    variable bank_branches
    variable spare_on_leaf
    variable tap_tiny
    variable macro_leaves
    variable hub_clear
    variable hub_tap_reach
    variable free

    # The flow bars its cells only after this hook, and the stand-ins below
    # must not use them.
    set_dont_use $::env(DONT_USE_CELLS)

    set block [ord::get_db_block]
    set db [ord::get_db]
    set master [$db findMaster $buffer_cell]
    set input_pin {}
    set output_pin {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { set input_pin [$mterm getName] } else { set output_pin [$mterm getName] }
    }

    # Clock with the most registers
    set tree_clock {}
    set most 0
    foreach clock [all_clocks] {
        set count [llength [all_registers -clock [get_name $clock] -clock_pins]]
        if {$count > $most} { set most $count; set tree_clock [get_name $clock] }
    }
    set port [get_property [get_clocks $tree_clock] sources]
    set bterm [$block findBTerm [get_full_name $port]]
    set root_net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found pin_x pin_y
    set pin_x [microns $pin_x]
    set pin_y [microns $pin_y]

    # Sinks: registers and macro pins, and clock gates with their registers
    set sinks {}
    set gates {}
    foreach iterm [$root_net getITerms] {
        set inst [$iterm getInst]
        set cell [get_cells [$inst getName]]
        if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            utl::error FLW 911 "$tree_clock already has buffer [$inst getName]: run this before any clock tree"
        }
        if {[get_property $cell is_clock_gate]} {
            lappend gates $inst
        } else {
            lappend sinks $iterm
        }
    }
    puts [format "Clock %s: %d sinks, %d clock gates, pin at (%.1f, %.1f)" \
        $tree_clock [llength $sinks] [llength $gates] $pin_x $pin_y]

    # Channel map, without pockets that the pin cannot reach
    build_map
    set pin_cell [free_cell $pin_x $pin_y]
    set pin_map [distances $pin_cell]
    set index 0
    foreach steps $pin_map {
        if {$steps < 0} { lset free $index 0 }
        incr index
    }

    # Clock gate copies
    # Each gate is copied until every copy drives at most gate_fanout registers,
    # which it then drives directly as the last stage of the tree.
    set gate_leaves {}
    set gate_nets {}
    set below [dict create]
    foreach gate $gates {
        set output {}
        foreach iterm [$gate getITerms] {
            if {[$iterm isOutputSignal]} { set output $iterm }
        }
        set gated_net [$output getNet]
        set points {}
        foreach iterm [$gated_net getITerms] {
            if {$iterm eq $output} continue
            lappend points [concat [iterm_xy $iterm] 1 $iterm]
        }
        set groups {}
        set registers {}
        foreach point $points {
            if {$macro_leaves && [[[[lindex $point 3] getInst] getMaster] isBlock]} {
                lappend groups [list $point]
            } else {
                lappend registers $point
            }
        }
        if {[llength $registers]} {
            set groups [concat $groups [group_by_weight $registers $gate_fanout $gate_fanout $gate_reach]]
        }
        set index 0
        foreach group $groups {
            lassign [centroid $group] x y
            if {$index == 0} {
                set copy $gate
                set net $gated_net
                $copy setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
            } else {
                set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
                $copy setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
                $copy setPlacementStatus PLACED
                foreach iterm [$gate getITerms] {
                    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                    }
                }
                set net [add_net "[$gated_net getName]_copy$index"]
                [$copy findITerm [[$output getMTerm] getName]] connect $net
                foreach point $group { move_iterm [lindex $point 3] $net }
            }
            foreach iterm [$copy getITerms] {
                if {[$iterm getNet] eq $root_net} { set clock_iterm $iterm }
            }
            lappend gate_leaves [list $x $y $copy_weight $clock_iterm]
            lappend gate_nets $net
            dict set below [$copy getName] [lmap point $group { lindex $point 3 }]
            incr index
        }
        puts [format "  gate %s: %d registers in %d copies" [$gate getName] [llength $points] [llength $groups]]
    }
    # Register leaves by branch: each bank's loop, or the common one
    set branch_leaves [dict create common {}]
    set spare_sinks {}
    foreach iterm $sinks {
        set name [[$iterm getInst] getName]
        if {$spare_on_leaf && [string match spare_* $name]} {
            lappend spare_sinks $iterm
            continue
        }
        set weight [expr {[[[$iterm getInst] getMaster] isBlock] ? $macro_weight : 1}]
        set branch common
        if {$bank_branches && [regexp {^u_bank\W*(\d+)\W*[./]u_accum[./]} $name -> bank]} { set branch "bank $bank" }
        dict lappend branch_leaves $branch [concat [iterm_xy $iterm] $weight $iterm]
    }

    # Taps: compact groups of about tap_weight register loads. A tap drives
    # either leaf buffers or gate copies, so that gated and free registers
    # sit the same number of stages behind it.
    set taps {}
    set leaf_sets {}
    dict for {branch leaves} $branch_leaves { lappend leaf_sets $leaves registers $branch }
    lappend leaf_sets $gate_leaves gates common
    foreach {leaves kind branch} $leaf_sets {
        if {[llength $leaves] == 0} continue
        foreach group [group_by_weight $leaves $tap_weight [expr {1.25 * $tap_weight}] $tap_reach $tap_tiny] {
            lassign [centroid $group] x y weight
            set spread 0.0
            foreach leaf $group {
                set spread [expr {$spread + [lindex $leaf 2] * (abs([lindex $leaf 0] - $x) + abs([lindex $leaf 1] - $y))}]
            }
            lappend taps [dict create cell [free_cell $x $y] spread [expr {$spread / $weight / $grid_pitch}] \
                group $group weight $weight kind $kind branch $branch]
        }
    }

    # Distance maps from every tap
    set maps {}
    foreach tap $taps { lappend maps [distances [dict get $tap cell]] }

    # Root: the free cell within two trunk stages of the pin whose farthest
    # tap, loads included, is nearest
    set trunk_steps [expr {2 * $trunk_reach / $grid_pitch}]
    set root_cell -1
    set best 1e30
    for {set cell 0} {$cell < [llength $free]} {incr cell} {
        set steps [lindex $pin_map $cell]
        if {$steps < 0 || $steps > $trunk_steps} continue
        set worst 0.0
        foreach tap $taps map $maps {
            set steps [lindex $map $cell]
            if {$steps < 0} { set worst 1e30; break }
            set worst [expr {max($worst, $steps + [dict get $tap spread])}]
        }
        if {$worst < $best} { set best $worst; set root_cell $cell }
    }
    set root_map [distances $root_cell]

    # Hubs: taps in groups of taps_per_hub, each hub where its bar from the
    # root and its longest tap net are about equally long
    # A bank's loop takes one hub whatever its number of taps.
    set tap_points {}
    set member_sets {}
    set index 0
    foreach tap $taps {
        if {[dict get $tap branch] eq "common"} {
            lappend tap_points [concat [cell_xy [dict get $tap cell]] 1 $index]
        } else {
            dict lappend branch_taps [dict get $tap branch] $index
        }
        incr index
    }
    foreach group [group_by_weight $tap_points $taps_per_hub [expr {$taps_per_hub + 1}] $tap_reach] {
        lappend member_sets [lmap point $group { lindex $point 3 }]
    }
    if {[info exists branch_taps]} {
        dict for {branch members} $branch_taps { lappend member_sets $members }
    }
    # Cells open to hubs
    set hub_free $free
    if {$hub_clear} {
        set narrow [expr {100.0 * [$block getDbUnitsPerMicron]}]
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] || min([$box dx], [$box dy]) >= $narrow} continue
            foreach cell [cells_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { lset hub_free $cell 0 }
        }
    }
    set hubs {}
    foreach members $member_sets {
        set hub_cell -1
        set best 1e30
        set near_cell -1
        set near_best 1e30
        for {set cell 0} {$cell < [llength $free]} {incr cell} {
            set bar [lindex $root_map $cell]
            if {$bar < 0 || ![lindex $hub_free $cell]} continue
            set worst $bar
            set farthest 0
            foreach member $members {
                set steps [lindex $maps $member $cell]
                if {$steps < 0} { set farthest 1e30 }
                set farthest [expr {max($farthest, $steps)}]
                set worst [expr {max($worst, $steps + [dict get [lindex $taps $member] spread])}]
            }
            if {$worst < $best} { set best $worst; set hub_cell $cell }
            if {$hub_tap_reach > 0 && $farthest * $grid_pitch <= $hub_tap_reach && $worst < $near_best} {
                set near_best $worst
                set near_cell $cell
            }
        }
        if {$near_cell >= 0} { set hub_cell $near_cell }
        lappend hubs [dict create cell $hub_cell members $members]
    }

    # Trunk from the pin to the root, in stages of at most trunk_reach
    set trunk_path [path_to_source $root_map $pin_cell]
    set trunk_length [expr {([llength $trunk_path] - 1) * $grid_pitch}]
    set trunk_stages [expr {max(2, int(ceil($trunk_length / $trunk_reach)))}]

    # Cells and nets
    set stage_net $root_net
    set new_insts {}
    set new_nets {}
    for {set stage 1} {$stage <= $trunk_stages} {incr stage} {
        set step [expr {round(($stage - 1) * ([llength $trunk_path] - 1) / double($trunk_stages))}]
        set cell [lindex $trunk_path $step]
        if {$stage == 1} {
            lassign [list $pin_x [lindex [cell_xy $cell] 1]] x y
        } else {
            lassign [cell_xy $cell] x y
        }
        set inst [add_buffer "${tree_clock}_trunk_$stage" $buffer_cell $x $y]
        set net [add_net "${tree_clock}_trunk_$stage"]
        join_pin $inst $input_pin $stage_net
        join_pin $inst $output_pin $net
        lappend new_insts $inst
        lappend new_nets $net
        set stage_net $net
    }
    set trunk_net $stage_net

    set leaf_insts {}
    set leaf_nets {}
    set tap_level {}
    set leaf_level {}
    set gate_level {}
    set leaf_count 0
    set hub_index 0
    set macro_clusters {}
    set register_leaf_insts {}
    lassign [cell_xy $root_cell] root_x root_y
    foreach hub $hubs {
        set bar [add_buffer "${tree_clock}_bar_$hub_index" $buffer_cell $root_x $root_y]
        set bar_net [add_net "${tree_clock}_bar_$hub_index"]
        join_pin $bar $input_pin $trunk_net
        join_pin $bar $output_pin $bar_net
        lappend new_insts $bar
        lappend new_nets $bar_net
        lassign [cell_xy [dict get $hub cell]] hub_x hub_y
        foreach member [dict get $hub members] {
            set tap [lindex $taps $member]
            set inst [add_buffer "${tree_clock}_tap_$member" $buffer_cell $hub_x $hub_y]
            set tap_net [add_net "${tree_clock}_tap_$member"]
            join_pin $inst $input_pin $bar_net
            join_pin $inst $output_pin $tap_net
            lappend new_insts $inst
            lappend new_nets $tap_net
            if {[dict get $tap kind] eq "gates"} {
                set tap_sinks {}
                foreach leaf [dict get $tap group] {
                    move_iterm [lindex $leaf 3] $tap_net
                    set copy [[lindex $leaf 3] getInst]
                    lappend gate_level $copy [lindex $leaf 3] [sink_pins [dict get $below [$copy getName]]]
                    set tap_sinks [concat $tap_sinks [dict get $below [$copy getName]]]
                }
                lappend tap_level $inst {} [sink_pins $tap_sinks]
                continue
            }

            # Leaf buffers, each at the centre of its registers, or beside
            # its SRAM clock pin
            set clusters {}
            set registers {}
            foreach point [dict get $tap group] {
                if {$macro_leaves && [[[[lindex $point 3] getInst] getMaster] isBlock]} {
                    lappend clusters [list $point]
                    lappend macro_clusters [list $point]
                } else {
                    lappend registers $point
                }
            }
            if {[llength $registers]} {
                set register_clusters [group_by_weight $registers $leaf_fanout $leaf_limit $leaf_reach]
                if {$leaf_span > 0} { set register_clusters [split_wide $register_clusters $leaf_span] }
                set clusters [concat $clusters $register_clusters]
            }
            foreach cluster $clusters {
                lassign [free_point {*}[lrange [centroid $cluster] 0 1]] x y
                set leaf [add_buffer "${tree_clock}_leaf_$leaf_count" $buffer_cell $x $y]
                set leaf_net [add_net "${tree_clock}_leaf_$leaf_count"]
                join_pin $leaf $input_pin $tap_net
                join_pin $leaf $output_pin $leaf_net
                foreach point $cluster { move_iterm [lindex $point 3] $leaf_net }
                lappend leaf_level $leaf [$leaf findITerm $input_pin] [sink_pins [lmap point $cluster { lindex $point 3 }]]
                if {$cluster ni $macro_clusters} { lappend register_leaf_insts $leaf }
                lappend leaf_insts $leaf
                lappend leaf_nets $leaf_net
                incr leaf_count
            }
            lappend tap_level $inst {} [sink_pins [lmap point [dict get $tap group] { lindex $point 3 }]]
        }
        incr hub_index
    }
    # Spare flops join the nearest register leaf within leaf_reach. One
    # farther away gets a leaf of its own beside it, fed from the tap of the
    # nearest leaf, so that no register leaf is stretched to reach it.
    set own_leaves 0
    foreach iterm $spare_sinks {
        lassign [iterm_xy $iterm] x y
        set near 1e30
        foreach leaf $register_leaf_insts {
            lassign [iterm_xy [$leaf findITerm $output_pin]] lx ly
            set d [expr {abs($lx - $x) + abs($ly - $y)}]
            if {$d < $near} { set near $d; set nearest $leaf }
        }
        if {$near <= $leaf_reach} {
            move_iterm $iterm [[$nearest findITerm $output_pin] getNet]
            set index [expr {[lsearch -exact $leaf_level $nearest] + 2}]
            lset leaf_level $index [concat [lindex $leaf_level $index] [sink_pins [list $iterm]]]
            continue
        }
        lassign [free_point $x $y] x y
        set leaf [add_buffer "${tree_clock}_leaf_$leaf_count" $buffer_cell $x $y]
        set leaf_net [add_net "${tree_clock}_leaf_$leaf_count"]
        join_pin $leaf $input_pin [[$nearest findITerm $input_pin] getNet]
        join_pin $leaf $output_pin $leaf_net
        move_iterm $iterm $leaf_net
        lappend leaf_level $leaf [$leaf findITerm $input_pin] [sink_pins [list $iterm]]
        lappend leaf_insts $leaf
        lappend leaf_nets $leaf_net
        incr leaf_count
        incr own_leaves
    }
    if {[llength $spare_sinks]} {
        puts [format "  spare flops: %d, %d of them on leaves of their own" [llength $spare_sinks] $own_leaves]
    }

    if {[llength [$root_net getITerms]] != 1} {
        utl::error FLW 912 "[llength [$root_net getITerms]] loads left on [$root_net getName]"
    }

    # Summary
    puts [format "  trunk: %d stages over %.0f um, root at (%.0f, %.0f)" $trunk_stages $trunk_length $root_x $root_y]
    set hub_index 0
    foreach hub $hubs {
        lassign [cell_xy [dict get $hub cell]] hub_x hub_y
        set bar_length [expr {[lindex $root_map [dict get $hub cell]] * $grid_pitch}]
        set lines {}
        foreach member [dict get $hub members] {
            set tap [lindex $taps $member]
            set length [expr {[lindex $maps $member [dict get $hub cell]] * $grid_pitch}]
            lappend lines [format "%s %d: %.0f um, %d loads, weight %.0f" \
                [expr {[dict get $tap kind] eq "gates" ? "gate tap" : "tap"}] $member $length \
                [llength [dict get $tap group]] [dict get $tap weight]]
        }
        set branch [dict get [lindex $taps [lindex [dict get $hub members] 0]] branch]
        set label [expr {$branch eq "common" ? "" : " ($branch loop)"}]
        puts [format "  bar %d%s: hub at (%.0f, %.0f), %.0f um; %s" $hub_index $label $hub_x $hub_y $bar_length [join $lines "; "]]
        incr hub_index
    }

    foreach {kind nets} [list leaves $leaf_nets "gate copies" $gate_nets] {
        if {[llength $nets] == 0} continue
        set widest 0.0
        set sum 0.0
        set most 0
        foreach net $nets {
            set box [$net getTermBBox]
            set span [microns [expr {[$box dx] + [$box dy]}]]
            set widest [expr {max($widest, $span)}]
            set sum [expr {$sum + $span}]
            set most [expr {max($most, [llength [$net getITerms]] - 1)}]
        }
        puts [format "  %s: %d, fanout up to %d, span %.0f um mean and %.0f um most" \
            $kind [llength $nets] $most [expr {$sum / [llength $nets]}] $widest]
    }

    global_connect
    detailed_placement

    # The enables now fan out to every copy of their gate
    repair_design

    # Double width and spacing above the leaves
    create_ndr -name clock_trunk -width *2 -spacing *2
    foreach net $new_nets { assign_ndr -ndr clock_trunk -net [$net getName] }


    # Balance: weaker taps, then weaker leaves and gate copies, then delay
    # cells in front of the leaves that are still early
    set_propagated_clock [get_clocks $tree_clock]
    estimate_parasitics -placement
    set leaf_groups [concat $leaf_level $gate_level]
    set target 0.0
    set arrivals {}
    foreach {inst input pins} $leaf_groups {
        set arrival [mean_arrival $pins]
        set target [expr {max($target, $arrival)}]
        lappend arrivals [list $arrival $inst]
    }

    # Latest leaves before balancing, with the buffers that feed them
    foreach entry [lrange [lsort -real -decreasing -index 0 $arrivals] 0 5] {
        lassign $entry arrival inst
        set feeds {}
        set feed $inst
        for {set level 0} {$level < 4} {incr level} {
            set net {}
            foreach iterm [$feed getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                if {![string match "${tree_clock}_*" [[$iterm getNet] getName]]} continue
                set driver [[$iterm getNet] getFirstOutput]
                if {$driver ne "NULL"} { set net [$driver getInst] }
            }
            if {$net eq ""} break
            set feed $net
            lappend feeds [format "%s (%.0f, %.0f)" [$feed getName] {*}[iterm_xy [lindex [$feed getITerms] 0]]]
        }
        puts [format "  late leaf %s at %.3f ns: %s" [$inst getName] $arrival [join $feeds " < "]]
    }
    for {set round 1} {$round <= 2} {incr round} {
        set taps_changed [balance_level $tap_level latest_arrival $target $tap_slew $leaf_slew]
        set leaves_changed [balance_level $leaf_groups mean_arrival $target $leaf_slew $leaf_slew]
        puts [format "  round %d: %d taps and %d leaves or gate copies resized towards %.3f ns" \
            $round $taps_changed $leaves_changed $target]
    }
    set delays [add_delays $leaf_groups $target $leaf_slew $buffer_cell "${tree_clock}_delay"]
    foreach {inst net} $delays {
        lappend leaf_insts $inst
        lappend leaf_nets $net
    }
    puts [format "  %d delay cells in front of early leaves and gate copies" [expr {[llength $delays] / 2}]]
    detailed_placement
    foreach inst [concat $new_insts $leaf_insts] { set_dont_touch [$inst getName] }
    foreach net [concat $new_nets $leaf_nets] { set_dont_touch [$net getName] }

    # The tree builder builds the other clocks whole and leaves this one.
    set clock_nets {}
    foreach clock [all_clocks] {
        if {[get_name $clock] eq $tree_clock} continue
        foreach source [get_property $clock sources] {
            lappend clock_nets [[[$block findBTerm [get_full_name $source]] getNet] getName]
        }
    }
    if {[llength $clock_nets]} {
        set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $clock_nets]]
    } else {
        set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) -keep_tree]
    }
}

}

# The trim after global route sources this file for its procedures alone
if {![info exists ::clock_tree_procedures_only]} {
    clock_tree::build
}
