export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/global_route.tcl

# no decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# detailed routing takes most of the run and gains from more threads, so the
# routing steps run at 8 and the earlier stages stay at 4
ifneq ($(filter do-route do-5_%,$(MAKECMDGOALS)),)
export NUM_CORES = 8
endif
