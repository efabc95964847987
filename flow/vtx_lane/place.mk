export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/detail_place.tcl

# output buffers beside their pins before repair
export PRE_RESIZE_TCL = $(LANE_FLOW)/port_buffers.tcl

# electrical margins
# The SDC limits data slew to 1.25 ns, and no net may load its driver over
# 80% of its Liberty limit. On the routed lane of a rebuild of release 1.2
# the slow-corner extraction gave 1.04 times the placement estimate of slew
# at the median, 1.17 at the 90th percentile and 1.39 at the 99th, and 1.05,
# 1.19 and 1.40 times its load. Repair therefore keeps 20% from the slew
# limit and 25% from the capacitance limit, the repair after global routing
# works on the router's wires, and the ECO sizes what the extraction still
# finds.
export SLEW_MARGIN = 20
export CAP_MARGIN = 25
