# clock tree
# the kit's fanout limit of 8 holds for the tree too. The lanes' clock pins
# carry their own insertion delay in the lane views, which the tree builder
# balances against the top's registers.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# timing repair
# the hook repairs timing once the SDC has been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/post_cts.tcl
export FLOW_CTS_SDC = $(TOP_SDC)
export HOLD_SLACK_MARGIN = 0.05

# the lanes' clock pins are delayed until their port registers meet the
# top's registers on the other side of the boundary
export LANE_CLOCK_TCL = $(TOP_ROOT)/flow/vtx_fitter/lane_clock.tcl
export LANE_LATENCY_FILE = $(LANE_VIEWS)/vtx_lane_latency.txt
