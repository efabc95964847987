read_db $::env(FLAT_DATABASE)

# only masters without signal pins are left out, so antenna diodes stay in
# the netlist and match the nodes that the extraction gives them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {!$signals} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)
