# ----------------------------------------------------------------------------
# post_global_place.tcl : scan chains, reset trees and spare cells
# ----------------------------------------------------------------------------

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir scan_stitch.tcl]
source [file join $flow_dir reset_trees.tcl]
source [file join $flow_dir spare_cells.tcl]
global_connect
