source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# corner parasitics
# The kit's OpenRCX rules are nominal only, so the slow corner takes 12% more
# capacitance and the fast corner 12% less. Extraction drops the router's
# patches from the database, so it runs in a session of its own that writes
# nothing but the SPEF files.
set corners [expr {[info exists ::env(EXTRACT_CORNERS)] ? $::env(EXTRACT_CORNERS) : {slow 1.12 fast 0.88}}]
set stem [expr {[info exists ::env(EXTRACT_STEM)] ? $::env(EXTRACT_STEM) : "$::env(RESULTS_DIR)/6_0_eco"}]
define_process_corner -ext_model_index 0 X
foreach {corner factor} $corners {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef ${stem}_$corner.spef
}
