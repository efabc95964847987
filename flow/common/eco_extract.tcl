source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# corner parasitics
# The kit's OpenRCX rules are nominal only, so the slow corner takes 12% more
# capacitance and the fast corner 12% less. Extraction drops the router's
# patches from the database, so it runs in a session of its own that writes
# nothing but the SPEF files.
define_process_corner -ext_model_index 0 X
foreach {corner factor} {slow 1.12 fast 0.88} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    adjust_rc -cc_factor $factor -gndc_factor $factor
    write_spef $::env(RESULTS_DIR)/6_0_eco_$corner.spef
}
