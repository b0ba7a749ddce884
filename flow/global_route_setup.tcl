# ----------------------------------------------------------------------------
# global_route_setup.tcl : layer capacity and tie padding before routing
# ----------------------------------------------------------------------------

# Capacity cuts
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10

source [file join [file dirname [info script]] tie_padding.tcl]
