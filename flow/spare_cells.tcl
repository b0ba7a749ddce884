# ----------------------------------------------------------------------------
# spare_cells.tcl : spare gate clusters over the core
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Grid of clusters: 8 x 6 over the core puts a cluster within 200 um of
# every point of it
set columns 8
set rows    6
set halo    [expr {int($::env(MACRO_HALO) * $dbu)}]

# Mix of a cluster, with a second set of the common gates where the logic
# is denser than the median
set light_kit  {inv_2 nand2_2 nor2_2 and2_2 or2_2 a21oi_2 o21ai_2 xor2_2 xnor2_2 mux2_2 buf_2 buf_8 dfxtp_2 diode_2 diode_2}
set dense_extra {inv_2 nand2_2 nor2_2 and2_2 mux2_2}

# Macros and their halos
set ::blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                          [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc is_blocked {x y} {
    foreach box $::blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# Logic in each grid cell
set cell_width  [expr {([$core xMax] - [$core xMin]) / $columns}]
set cell_height [expr {([$core yMax] - [$core yMin]) / $rows}]
set logic [lrepeat [expr {$columns * $rows}] 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *tapvpwrvgnd* [$master getName]]} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $cell_width))}]
    set row    [expr {min($rows - 1, max(0, ($y - [$core yMin]) / $cell_height))}]
    set index  [expr {$row * $columns + $column}]
    lset logic $index [expr {[lindex $logic $index] + 1}]
}
set median [lindex [lsort -integer $logic] [expr {[llength $logic] / 2}]]

# Cluster centre: the middle of its grid cell, or the nearest free point
# where a macro covers the middle
proc cluster_centre {core cell_width cell_height dbu column row} {
    set xm [expr {[$core xMin] + ($column + 0.5) * $cell_width}]
    set ym [expr {[$core yMin] + ($row + 0.5) * $cell_height}]
    set best {}
    set step [expr {10 * $dbu}]
    for {set x [expr {[$core xMin] + $step}]} {$x < [$core xMax] - $step} {incr x $step} {
        if {abs($x - $xm) > $cell_width} continue
        for {set y [expr {[$core yMin] + $step}]} {$y < [$core yMax] - $step} {incr y $step} {
            if {abs($y - $ym) > $cell_height || [is_blocked $x $y]} continue
            set distance [expr {hypot($x - $xm, $y - $ym)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x $y] }
        }
    }
    return [lrange $best 1 2]
}

# Places of the clusters: one to each grid cell, then one more at the free
# point farthest from any cluster while that is over the reach
set places {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set index  [expr {$row * $columns + $column}]
        set centre [cluster_centre $core $cell_width $cell_height $dbu $column $row]
        if {$centre eq ""} {
            utl::error FLW 950 "spare cluster $index has no free place"
        }
        set dense [expr {[lindex $logic $index] > $median}]
        lappend places [list {*}$centre $dense]
    }
}
set reach [expr {200 * $dbu}]
set step  [expr {20 * $dbu}]
set free {}
for {set x [$core xMin]} {$x <= [$core xMax]} {incr x $step} {
    for {set y [$core yMin]} {$y <= [$core yMax]} {incr y $step} {
        if {![is_blocked $x $y]} { lappend free [list $x $y] }
    }
}
while 1 {
    set farthest {0}
    foreach point $free {
        lassign $point x y
        set nearest ""
        foreach place $places {
        set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    if {$nearest > [lindex $farthest 0]} { set farthest [list $nearest $x $y] }
}
if {[lindex $farthest 0] <= $reach} break
lappend places [list {*}[lrange $farthest 1 2] 0]
}

# Flop reach
# With SPARE_FLOP_REACH set, a cluster gets its flop only where some register
# lies within that many um. A flop in an empty corner would hang on a long
# clock branch of its own and set the skew, and no logic there needs it.
set flop_reach [expr {[info exists ::env(SPARE_FLOP_REACH)] ? $::env(SPARE_FLOP_REACH) * $dbu : 0}]
set registers {}
if {$flop_reach > 0} {
    foreach inst [$block getInsts] {
        if {[regexp {^sky130_fd_sc_hd__s?df} [[$inst getMaster] getName]]} { lappend registers [$inst getLocation] }
    }
}
proc near_register {registers x y reach} {
    foreach location $registers {
        if {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y) <= $reach} { return 1 }
    }
    return 0
}

# Clusters
# Inputs go to the cluster's tie-low cell, outputs and diodes stay open, and
# flops take clk from the tree, so the clock tree builder sees them as sinks.
set clock_net [[$block findBTerm clk] getNet]
set flopless {}
set spares {}
set flops {}
set low_nets {}
set centres {}
set index 0
foreach place $places {
    lassign $place x y dense
    lappend centres [list $index $x $y]
    set kit $light_kit
    if {$dense} { lappend kit {*}$dense_extra }
    if {$flop_reach > 0 && ![near_register $registers $x $y $flop_reach]} {
        set kit [lsearch -all -inline -not -glob $kit dfxtp*]
        lappend flopless $index
    }

    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] "spare_${index}_tie"]
    set low [odb::dbNet_create $block "spare_${index}_low"]
    [$tie findITerm LO] connect $low
    lappend spares $tie
    set members [list $tie]
    set count 0
    foreach cell $kit {
        set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] "spare_${index}_${cell}_$count"]
        lappend members $inst
        incr count
        if {[string match diode* $cell]} {
            lappend spares $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "CLK"} {
                $iterm connect $clock_net
            } else {
                $iterm connect $low
            }
        }
        if {[string match dfxtp* $cell]} { lappend flops $inst } else { lappend spares $inst }
    }
    set offset 0
    foreach inst $members {
        $inst setLocation [expr {$x + ($offset % 6) * 3 * $dbu}] [expr {$y + ($offset / 6) * 3 * $dbu}]
        $inst setPlacementStatus PLACED
        incr offset
    }
    lappend low_nets [$low getName]
    incr index
}

# Gates and ties are kept as placed. Flops are left free, since a kept flop
# stops the clock tree builder; no later step removes a flop.
set_dont_touch [lmap inst $spares { $inst getName }]
set_dont_touch $low_nets
puts "spare cells: [llength $centres] clusters, [llength $spares] gates and ties, [llength $flops] flops, median logic $median"
if {[llength $flopless]} {
    puts "spare clusters without a flop, no register within [expr {$flop_reach / $dbu}] um: [join $flopless { }]"
}
foreach centre $centres {
    lassign $centre index x y
    puts [format "spare cluster %2d at %8.2f %8.2f um" $index [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
