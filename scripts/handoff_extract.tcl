read_db $::env(HANDOFF_ODB)
set design [[ord::get_db_block] getName]
set level $::env(HANDOFF_LEVEL)
set work $::env(HANDOFF_WORK)

# physical-only masters
# fill, decap and antenna cells have no Liberty cell, so they are left out
# of the functional netlist and kept in the one for layout checks
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                set signal 1
            }
        }
        if {!$signal || [$master isFiller] || [string match "*ANTENNA*" [$master getType]]
            || [string match "*WELLTAP*" [$master getType]]} {
            lappend physical [$master getName]
        }
    }
}
set file [open $work/physical_masters.txt w]
puts $file [join $physical "\n"]
close $file
puts "handoff: physical-only masters: $physical"

# netlists
write_verilog -remove_cells $physical $level/$design.v
write_verilog -include_pwr_gnd $level/${design}_physical.v

# parasitics by corner
# The kit's rules are nominal only, so the slow corner takes 12% more
# capacitance and the fast corner 12% less, as in the ECO's extraction. Each
# corner is extracted afresh, because adjust_rc scales what is in the database.
define_process_corner -ext_model_index 0 X
foreach {corner factor} $::env(HANDOFF_RC_FACTORS) {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    if {$factor != 1.0} {
        adjust_rc -cc_factor $factor -gndc_factor $factor
    }
    write_spef $work/${design}_$corner.spef
    puts "handoff: $design $corner parasitics, capacitance x $factor"
}
