# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# the placer's routability mode ignores the stream fence, and its
# timing-driven mode stops on it (RSZ-2008 while rebuffering), so placement
# follows wire length and timing is repaired afterwards.
export GPL_ROUTABILITY_DRIVEN = 0
export GPL_TIMING_DRIVEN = 0

# the improvement pass after legalization stops on this floorplan (DPL-0200,
# then bad optional access), although the legalized placement checks clean.
export ENABLE_DPO = 0

# lane inputs get a buffer beside their pin before the design is repaired
export PRE_RESIZE_TCL = $(TOP_FLOW)/lane_inputs.tcl

# electrical margins
# On the routed top of run T6 the extracted slow-corner capacitance of nets
# over 300 um came out 1.10 times the placement estimate at the median and
# 1.5 times at the 90th percentile, up to 1.74 times on the stream wires of
# the north band, so nets that the estimate put just under the limits ended
# at 500 fF and 3.3 ns. Repair therefore keeps 40% from both limits, and
# timing repair keeps the buffers that this inserts.
export CAP_MARGIN = 40
export SLEW_MARGIN = 40
export SKIP_BUFFER_REMOVAL = 1
