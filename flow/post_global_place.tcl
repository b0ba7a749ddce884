# ----------------------------------------------------------------------------
# post_global_place.tcl : scan chains, reset trees, spares, port buffers
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir reset_trees.tcl]
source [file join $flow_dir spare_cells.tcl]
if {[info exists ::env(PORT_BUFFERS)]} {
    source [file join $flow_dir port_buffers.tcl]
}
global_connect
