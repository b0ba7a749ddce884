# ----------------------------------------------------------------------------
# routing_layers.tcl : signal and clock routing layers
# ----------------------------------------------------------------------------

# Layer capacity cuts are set just before global routing, since the placer
# inflates cells by them.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
