# floorplan
export PRE_FLOORPLAN_TCL = $(TOP_FLOW)/die_area.tcl
export POST_FLOORPLAN_TCL = $(TOP_ROOT)/flow/vtx_lane/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW)/floorplan.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW)/capture.tcl
export MAKE_TRACKS = $(TOP_FLOW)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW)/fastroute.tcl
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pins.tcl

# routing layers
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
