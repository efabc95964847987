# the port budgets count from the built tree, so the SDC is read again before
# timing is repaired
set ::clock_tree_built 1
read_sdc $::env(FLOW_CTS_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {[info exists ::env(SRAM_CLOCK_TCL)]} {
    source $::env(SRAM_CLOCK_TCL)
}
source [file join [file dirname [info script]] clock_fanout.tcl]
if {[info exists ::env(LANE_CLOCK_TCL)]} {
    source $::env(LANE_CLOCK_TCL)
}
estimate_parasitics -placement

repair_timing_helper

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
