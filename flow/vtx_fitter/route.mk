export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# no decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the routing steps run at 8 threads, the earlier stages at 4
ifneq ($(filter do-route do-5_%,$(MAKECMDGOALS)),)
export NUM_CORES = 8
endif
