# ----------------------------------------------------------------------------
# detail_route_setup.tcl : net names apart from instance names
# ----------------------------------------------------------------------------

# A net named like an instance is renamed. In the extracted SPEF the timer
# reads that instance's pins as inner nodes of the net, which leaves the net
# partly annotated.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new_name "${name}_net"
    while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
    $net rename $new_name
    incr renamed
}
puts "Net names: $renamed nets renamed apart from instances"

# Set flop pin access
# The SET_B pin of the set flops has an li1 port whose mcon to the pin's met1
# is drawn in the cell but missing from its abstract. A via that the router
# drops on that port overlaps the drawn mcon and breaks the maximum mcon
# length (ct.1_b), so the port is blocked for mcon and the pin is entered
# through its other ports. The blockages are taken off after the route.
set mcon [[ord::get_db_tech] findLayer mcon]
set ::set_pin_blockages {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sky130_fd_sc_hd__sdfstp_* [$master getName]]} continue
    set width  [$master getWidth]
    set height [$master getHeight]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    foreach mpin [[$master findMTerm SET_B] getMPins] {
        set shapes [$mpin getGeometry]
        if {[lsearch -exact [lmap shape $shapes { [$shape getTechLayer] getName }] mcon] >= 0} continue
        foreach shape $shapes {
            if {[[$shape getTechLayer] getName] ne "li1"} continue
            set x0 [$shape xMin]
            set x1 [$shape xMax]
            set y0 [$shape yMin]
            set y1 [$shape yMax]
            if {$orient in {FN S MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
            if {$orient in {FS S MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
            lappend ::set_pin_blockages [odb::dbObstruction_create $block $mcon \
                [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
    }
}
puts "Set flop pins: [llength $::set_pin_blockages] li1 ports blocked for mcon"
