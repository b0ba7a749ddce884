# ----------------------------------------------------------------------------
# pins.tcl : port placement by interface and edge
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Places pins evenly between two points along one edge, in the order given
proc place_along {edge names start end} {
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set right [expr {[$die xMax] / double($dbu)}]
    set top   [expr {[$die yMax] / double($dbu)}]
    set count [llength $names]
    set step [expr {$count > 1 ? ($end - $start) / double($count - 1) : 0.0}]
    set index 0
    foreach name $names {
        set position [expr {$start + $step * $index}]
        switch $edge {
            south { place_pin -pin_name $name -layer met2 -location [list $position 0] -force_to_die_boundary }
            north { place_pin -pin_name $name -layer met2 -location [list $position $top] -force_to_die_boundary }
            west  { place_pin -pin_name $name -layer met3 -location [list 0 $position] -force_to_die_boundary }
            east  { place_pin -pin_name $name -layer met3 -location [list $right $position] -force_to_die_boundary }
        }
        incr index
    }
}

proc bus {name high {low 0}} {
    set bits {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}

# Clock and reset
# The clock enters on the south edge at the corner, because the PLL lies
# south with the TDC array; the trunk leaves the TDC pins in the middle free.
place_pin -pin_name clk -layer met4 -location {24.0 0} -pin_size {0.8 2.0} -force_to_die_boundary
place_along west {rst_n} 24.0 24.0

# TDC events, south, lane order across the middle two thirds
set tdc_pins {}
for {set lane 0} {$lane < 4} {incr lane} {
    if {$lane == 2} {
        lappend tdc_pins tdc_row_start tdc_row_end {*}[bus tdc_row 6]
    }
    lappend tdc_pins "tdc_valid\[$lane\]" "tdc_period\[$lane\]"
    lappend tdc_pins {*}[bus tdc_column [expr {7 * $lane + 6}] [expr {7 * $lane}]]
    lappend tdc_pins {*}[bus tdc_time [expr {12 * $lane + 11}] [expr {12 * $lane}]]
}
place_along south $tdc_pins [expr {$die_width / 6.0}] [expr {5.0 * $die_width / 6.0}]

# Depth stream, north, above the depth stage east of the fusion logic
set depth_pins [list depth_valid depth_ready {*}[bus depth_data 31]]
set depth_centre [expr {0.65 * $die_width}]
place_along north $depth_pins [expr {$depth_centre - 120.0}] [expr {$depth_centre + 120.0}]

# APB, west, beside the register file in the north band
set apb_pins [list pclk presetn apb_psel apb_penable apb_pwrite apb_pready apb_pslverr]
lappend apb_pins {*}[bus apb_paddr 11] {*}[bus apb_pwdata 31] {*}[bus apb_prdata 31]
place_along west $apb_pins [expr {0.68 * $die_height}] [expr {0.96 * $die_height}]

# Scan, west, one pair of chain ports per band
set scan_pins [list scan_en scan_mode]
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_along west $scan_pins [expr {0.10 * $die_height}] [expr {0.62 * $die_height}]
