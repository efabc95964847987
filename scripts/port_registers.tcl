# clock pins, among those given, of the registers behind the input ports and
# ahead of the output ports that match the patterns
proc port_registers {clock_pins patterns} {
    set clock_pin [dict create]
    foreach pin $clock_pins {
        dict set clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
    }
    set registers {}
    foreach pattern $patterns {
        foreach port [get_ports -quiet $pattern] {
            if {[get_property $port direction] eq "input"} {
                set reached [get_fanout -from $port -endpoints_only -flat]
            } else {
                set reached [get_fanin -to $port -startpoints_only -flat]
            }
            foreach pin $reached {
                set cell [get_cells -quiet -of_objects $pin]
                if {[llength $cell] == 1 && [dict exists $clock_pin [get_full_name $cell]]} {
                    lappend registers [dict get $clock_pin [get_full_name $cell]]
                }
            }
        }
    }
    return [lsort -unique $registers]
}
