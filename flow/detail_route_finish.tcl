# ----------------------------------------------------------------------------
# detail_route_finish.tcl : blockages of the route taken off
# ----------------------------------------------------------------------------

foreach blockage $::set_pin_blockages { odb::dbObstruction_destroy $blockage }
puts "Set flop pins: [llength $::set_pin_blockages] blockages taken off"
