export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# The design and timing repair after global routing works on the router's
# wires, which are nearer the extraction than the placement estimate. In run
# T7 its incremental route stopped at the north band's east end (GRT-0232)
# after a first route that needed 48 extra iterations there. Placement is
# now routability-driven, which relieves that spot.
export SKIP_INCREMENTAL_REPAIR = 0

# The same spot kept one Metal5 overflow after the stock 30 iterations once
# the lane clock buffers moved (run T8), so the router gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# no decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the routing steps run at 8 threads, the earlier stages at 4
ifneq ($(filter do-route do-5_%,$(MAKECMDGOALS)),)
export NUM_CORES = 8
endif
