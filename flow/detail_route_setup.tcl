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
