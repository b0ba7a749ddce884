# ----------------------------------------------------------------------------
# macro_placement.tcl : SRAM rows, keep-outs and channel blockages
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# Spacing rules (um)
set sram_master   sky130_sram_1kbyte_1rw1r_32x256_8
set bank_channel  140.0
set facing_gap    60.0
set buffer_gap    80.0
set south_band    150.0
set short_row     14.0
set top_grid      6.9
set top_offset    0.8
set site_width    0.46
set halo          $::env(MACRO_HALO)

# SRAMs by role
set row_a {}
set row_b {}
set line_buffers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {[regexp {u_bank\W*(\d+)\W*[./]u_accum[./]u_sram_period([01])[./]u_macro$} $name -> bank period]} {
        if {$period == 0} { lappend row_a [list $bank $inst] } else { lappend row_b [list $bank $inst] }
    } elseif {[regexp {u_line_buffer[./]u_sram_row([01])[./]u_macro$} $name -> row]} {
        lappend line_buffers [list $row $inst]
    } else {
        utl::error FLW 901 "SRAM $name has no place in the floorplan"
    }
}
set banks [llength $row_a]
if {$banks < 2 || [llength $row_b] != $banks || [llength $line_buffers] != 2} {
    utl::error FLW 902 "expected 2 to 4 banks of two SRAMs and two line buffers, found [llength $row_a] + [llength $row_b] + [llength $line_buffers]"
}
set row_a [lsort -integer -index 0 $row_a]
set row_b [lsort -integer -index 0 $row_b]
set line_buffers [lsort -integer -index 0 $line_buffers]

set master [[lindex $row_a 0 1] getMaster]
set sram_width  [expr {[$master getWidth] / double($dbu)}]
set sram_height [expr {[$master getHeight] / double($dbu)}]

# Top edges sit 0.8 um above a multiple of 6.9 um, which routes cleanly
proc snap_top {y height grid offset direction} {
    set steps [expr {($y + $height - $offset) / $grid}]
    set steps [expr {$direction eq "up" ? ceil($steps - 1e-6) : floor($steps + 1e-6)}]
    return [expr {$steps * $grid + $offset - $height}]
}

# Rows from south to north. On a short core the south band goes first and
# then the bank channel narrows, never below the facing-pin gap.
set stack [expr {3 * $sram_height + $bank_channel + $facing_gap}]
set spare [expr {$core_height - $stack}]
set tight [expr {$spare < 0}]
if {$tight} {
    set bank_channel [expr {$bank_channel + $spare}]
    set spare 0.0
}
if {$bank_channel < $facing_gap} {
    utl::error FLW 903 "core height [format %.1f $core_height] um holds no three SRAM rows"
}
set south [expr {min($south_band, $spare / 2.0)}]
if {$south < $short_row} {
    set row_a_y $core_bottom
} else {
    set row_a_y [snap_top [expr {$core_bottom + $south}] $sram_height $top_grid $top_offset down]
    if {$row_a_y - $core_bottom < $short_row} { set row_a_y $core_bottom }
}
if {$tight} {
    set row_b_y [snap_top [expr {$row_a_y + $sram_height + $bank_channel}] $sram_height $top_grid $top_offset down]
    set buffer_y [expr {$core_top - $sram_height}]
} else {
    set row_b_y [snap_top [expr {$row_a_y + $sram_height + $bank_channel}] $sram_height $top_grid $top_offset up]
    set buffer_y [snap_top [expr {$row_b_y + $sram_height + $facing_gap}] $sram_height $top_grid $top_offset up]
}
if {$core_top - ($buffer_y + $sram_height) < $short_row} {
    set buffer_y [expr {$core_top - $sram_height}]
}
if {$buffer_y - ($row_b_y + $sram_height) < $facing_gap - 1e-6 || $buffer_y + $sram_height > $core_top + 1e-6} {
    utl::error FLW 904 "line buffers do not fit between row B and the north edge"
}

# Bank columns at 1/7 of each bank's share of the width
set pitch [expr {$core_width / $banks}]
set columns {}
for {set bank 0} {$bank < $banks} {incr bank} {
    set x [expr {$core_left + round($pitch * ($bank + 1.0 / 7.0) / $site_width) * $site_width}]
    if {$x - $core_left < $short_row} { set x $core_left }
    if {$core_right - ($x + $sram_width) < $short_row} { set x [expr {$core_right - $sram_width}] }
    lappend columns $x
}
for {set bank 1} {$bank < $banks} {incr bank} {
    set gap [expr {[lindex $columns $bank] - [lindex $columns $bank-1] - $sram_width}]
    if {$gap < $facing_gap} {
        utl::error FLW 905 "banks [expr {$bank - 1}] and $bank stand [format %.1f $gap] um apart"
    }
}

# Placement
proc place_sram {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus LOCKED
}

foreach entry $row_a {
    lassign $entry bank inst
    place_sram $inst [lindex $columns $bank] $row_a_y MX
}
foreach entry $row_b {
    lassign $entry bank inst
    place_sram $inst [lindex $columns $bank] $row_b_y R0
}
set middle [expr {$core_left + $core_width / 2.0}]
set buffer_x [list \
    [expr {$core_left + round(($middle - $buffer_gap / 2.0 - $sram_width - $core_left) / $site_width) * $site_width}] \
    [expr {$core_left + round(($middle + $buffer_gap / 2.0 - $core_left) / $site_width) * $site_width}]]
foreach entry $line_buffers {
    lassign $entry row inst
    place_sram $inst [lindex $buffer_x $row] $buffer_y R0
}

# Keep-outs round each SRAM
set srams {}
foreach entry [concat $row_a $row_b $line_buffers] { lappend srams [lindex $entry 1] }
foreach inst $srams {
    set box [$inst getBBox]
    set margin [expr {round($halo * $dbu)}]
    odb::dbBlockage_create $block \
        [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

# Soft blockages in the channel to the nearest SRAM east in the same row,
# and in narrow gaps to the nearest SRAM north, so that the placer leaves
# their mouths to the router.
set narrow [expr {round(100.0 * $dbu)}]
foreach first $srams {
    set a [$first getBBox]
    set east {}
    set north {}
    foreach second $srams {
        set b [$second getBBox]
        if {[$b xMin] >= [$a xMax] && min([$a yMax], [$b yMax]) > max([$a yMin], [$b yMin])} {
            if {$east eq "" || [$b xMin] < [$east xMin]} { set east $b }
        }
        if {[$b yMin] >= [$a yMax] && min([$a xMax], [$b xMax]) > max([$a xMin], [$b xMin])} {
            if {$north eq "" || [$b yMin] < [$north yMin]} { set north $b }
        }
    }
    if {$east ne ""} {
        set channel [odb::dbBlockage_create $block [$a xMax] [expr {max([$a yMin], [$east yMin])}] \
            [$east xMin] [expr {min([$a yMax], [$east yMax])}]]
        $channel setSoft
    }
    if {$north ne "" && [$north yMin] - [$a yMax] < $narrow} {
        set channel [odb::dbBlockage_create $block [expr {max([$a xMin], [$north xMin])}] [$a yMax] \
            [expr {min([$a xMax], [$north xMax])}] [$north yMin]]
        $channel setSoft
    }
}

puts [format "SRAM rows: A at %.2f (MX), B at %.2f (R0), line buffers at %.2f (R0) um; bank columns %s" \
    $row_a_y $row_b_y $buffer_y [join [lmap x $columns {format %.2f $x}] " "]]
