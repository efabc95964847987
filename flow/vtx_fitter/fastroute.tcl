set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.3

# clock nets from Metal4 up. At T11 a clock held to Metal4 and Metal5 met
# the stream buses of the north band, whose pins and wires take Metal3 and
# Metal5, and the router's incremental pass after the global-route repair
# stalled there; TopMetal1 gives the top's clock a way over that band.
set_routing_layers -clock Metal4-TopMetal1
