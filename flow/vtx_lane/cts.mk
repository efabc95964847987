# clock tree
# The kit's fanout limit of 8 holds for the tree too. Clock wires are
# estimated with the RC of Metal4 and Metal5, on which they are routed, so a
# buffer every 600 um holds the tree's transitions under 0.1 ns at the slow
# corner (run L8). Leaf clusters of registers span up to 100 um, and the
# clock gates are clustered eight to a buffer within 300 um, which keeps the
# gates of one region on one branch. Leaf buffers are sg13g2_buf_8, since a
# leaf drives at most eight registers nearby.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -sink_clustering_max_diameter 100 \
	-macro_clustering_size 8 -macro_clustering_max_diameter 300 \
	-distance_between_buffers 600 -sink_clustering_buffer sg13g2_buf_8

# timing repair
# the hook repairs timing once the SDC has been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LANE_ROOT)/flow/common/post_cts.tcl
export FLOW_CTS_SDC = $(LANE_SDC)

# margins over the specification's setup +0.10 ns and hold +0.05 ns, for the
# change from placement estimates to extraction
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN = 0.08
