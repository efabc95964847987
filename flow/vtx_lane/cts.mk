# clock tree
# the kit's fanout limit of 8 holds for the tree too
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# timing repair
# the hook repairs timing once the SDC has been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_ROOT)/flow/common/post_cts.tcl
export FLOW_CTS_SDC = $(LANE_SDC)
export HOLD_SLACK_MARGIN = 0.03
