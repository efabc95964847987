source $::env(PLATFORM_DIR)/setRC.tcl

# layer capacitance
# The platform's values give Metal5 0.086 fF/um, half of what the kit's
# extraction rules find on it, so every estimate missed half the load of its
# Metal5 wire. Each layer takes the capacitance per micron that
# scripts/layer_capacitance.py fits to the nominal extraction of the routed
# top of run T14 (Metal5 0.175 fF/um; the lane of L9 gives 0.177).
# set_layer_rc without -resistance sets the resistance to zero, so each layer
# keeps the platform's resistance explicitly.
set tech [ord::get_db_tech]
set first_scene [lindex [sta::scenes] 0]
foreach {name capacitance} {Metal2 1.24e-4 Metal3 1.69e-4 Metal4 1.50e-4 Metal5 1.75e-4} {
    set resistance [expr {[est::layer_resistance [$tech findLayer $name] $first_scene] * 1e-9}]
    if {$resistance <= 0} {
        error "set_rc: no resistance for $name"
    }
    set_layer_rc -layer $name -resistance $resistance -capacitance $capacitance
}

# clock wires
# Clock nets are routed on Metal4 and Metal5 (the global router's clock
# layers), which have about a quarter of the resistance of the platform's one
# clock value. With that value the tree builder and the timing repair saw
# every long clock wire as four times slower than routed.
set_wire_rc -clock -layers {Metal4 Metal5}

# corner capacitance
# Sign-off extracts the slow corner with 12% more capacitance than the kit's
# nominal rules and the fast corner with 12% less, and the estimates take the
# same factors, so that the flow repairs at the RC that sign-off judges.
foreach {scene factor} {slow 1.12 fast 0.88} {
    if {$scene ni [sta::scenes]} {
        continue
    }
    foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
        set layer [$tech findLayer $name]
        set resistance [expr {[est::layer_resistance $layer $scene] * 1e-9}]
        set capacitance [expr {[est::layer_capacitance $layer $scene] * 1e6 * $factor}]
        if {$capacitance > 0} {
            set_layer_rc -corner $scene -layer $name -resistance $resistance -capacitance $capacitance
        }
    }
    set_wire_rc -corner $scene -signal \
        -resistance [expr {[est::wire_signal_resistance $scene] * 1e-9}] \
        -capacitance [expr {[est::wire_signal_capacitance $scene] * 1e6 * $factor}]
    set_wire_rc -corner $scene -clock -layers {Metal4 Metal5}
}
