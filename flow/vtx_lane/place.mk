export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(LANE_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(LANE_FLOW)/detail_place.tcl

# electrical margins
# the SDC limits data slew to 1.25 ns, and no net may load its driver over
# 80% of its Liberty limit. Repair keeps 20% from the slew limit and 25% from
# the capacitance limit on placement estimates, and the ECO repairs what the
# extraction finds beyond them.
export SLEW_MARGIN = 20
export CAP_MARGIN = 25
