# clock tree
# As in the lane: clock wires estimated with the RC of Metal4 and Metal5, a
# buffer every 600 um, leaf clusters up to 100 um wide with sg13g2_buf_8
# leaves, and clock gates eight to a buffer within 300 um. The lanes' clock
# pins carry their own insertion delay in the lane views, which the tree
# builder balances against the top's registers.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_size 8 -sink_clustering_max_diameter 100 \
	-macro_clustering_size 8 -macro_clustering_max_diameter 300 \
	-distance_between_buffers 600 -sink_clustering_buffer sg13g2_buf_8

# the SRAMs leave the macro tree and join the register tree
export PRE_CTS_TCL = $(TOP_ROOT)/flow/vtx_fitter/sram_clock.tcl
export SRAM_CLOCK_TCL = $(TOP_ROOT)/flow/vtx_fitter/sram_clock.tcl

# timing repair
# the hook repairs timing once the SDC has been read again with the tree built
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_ROOT)/flow/common/post_cts.tcl
export FLOW_CTS_SDC = $(TOP_SDC)

# margins over the specification's setup +0.10 ns and hold +0.05 ns, for the
# change from placement estimates to extraction
export SETUP_SLACK_MARGIN = 0.10
export HOLD_SLACK_MARGIN = 0.08

# the lanes' clock pins are delayed until their port registers meet the
# top's registers on the other side of the boundary
export LANE_CLOCK_TCL = $(TOP_ROOT)/flow/vtx_fitter/lane_clock.tcl
export LANE_LATENCY_FILE = $(LANE_VIEWS)/vtx_lane_latency.txt

# Each lane lands early at the tree step by the drift of its gap from the
# tree step to the first extraction of the routed top, so that it meets the
# top's registers once routed (run T12: the gaps grew by 0.054, 0.036, 0.146
# and 0.043 ns).
export LANE_CLOCK_DRIFT = u_lane0 -0.054 u_lane1 -0.036 u_lane2 -0.146 u_lane3 -0.043

# Flat timing of run T14 put every lane 0.030 ns earlier against the top's
# registers than the ECO's own measure from the lane views did (0.030 to
# 0.031 ns for each of the four), so the ECO aims each lane that much later.
export LANE_CLOCK_FLAT_OFFSET = u_lane0 -0.030 u_lane1 -0.030 u_lane2 -0.030 u_lane3 -0.031
