set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the placer reads this adjustment too, and global routing sets its own
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# clock nets on the two signal layers of least resistance, whose RC the
# estimates use (flow/common/set_rc.tcl)
set_routing_layers -clock Metal4-Metal5
