# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.60

# Timing-driven and routability-driven placement both keep the 656 fenced
# stream registers inside the north band with this placer. On the floorplan
# of a rebuild of release 1.2 timing-driven placement took the worst setup
# slack after placement from -1.344 to -0.363 ns, and the routability mode
# ended at a weighted congestion of 1.15.
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1

# tool: the improvement pass after legalization stops on this floorplan. On
# the legal 3_5_place_dp.odb of a rebuild of release 1.2, check_placement
# passes, and improve_placement alone then counts 457 overlaps and 42 site
# misalignments (DPL-0200, DPL-0201) and stops with "bad optional access".
# On T12's placement it counted 655 overlaps and stopped the same way, and on
# T19's, which holds no region, 669 overlaps and 585 misalignments. It first
# moves 27,458 cells into its row segments by 35,222 um in y, where on the
# lane's placement it moves none.
# Every row is on the site grid, so the fault lies in the pass's own model of
# the floorplan, not in the placement.
export ENABLE_DPO = 0

# before repair: lane input buffers, tie cells beside their loads, and
# repeaters on long wires
export PRE_RESIZE_TCL = $(TOP_FLOW)/resize.tcl

# the north band's region ends with global placement
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl

# electrical margins
# On the routed top of run T6 the extracted slow-corner capacitance of nets
# over 300 um came out 1.10 times the placement estimate at the median and
# 1.5 times at the 90th percentile, up to 1.74 times on the stream wires of
# the north band, so nets that the estimate put just under the limits ended
# at 500 fF and 3.3 ns. Against the SDC's data slew limit of 1.25 ns, repair
# keeps 30% from it (0.875 ns), 40% from the capacitance limit, and timing
# repair keeps the buffers that this inserts. The ECO sizes up the drivers of
# what the extraction still finds over 1.25 ns or over 80% of a limit.
export CAP_MARGIN = 40
export SLEW_MARGIN = 30
export SKIP_BUFFER_REMOVAL = 1
