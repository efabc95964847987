export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route.tcl

# With the electrical margins the global route needs about 48 extra
# iterations to clear the north band's east end, where the fitted-track bus
# turns east, and the incremental route after the global-route repair then
# stops there (GRT-0232, run T7), although that repair changed nothing. The
# top is repaired instead by the ECO's rounds on the extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1

# The same spot kept one Metal5 overflow after the stock 30 iterations once
# the lane clock buffers moved (run T8), so the router gets 60.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# no decap cells in the fill
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# the routing steps run at 8 threads, the earlier stages at 4
ifneq ($(filter do-route do-5_%,$(MAKECMDGOALS)),)
export NUM_CORES = 8
endif
