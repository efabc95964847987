# electrical repair by sizing
# A buffer that repair_design adds on a routed database drives a new net
# without extracted wire, so it is chosen for the pin loads alone. In T7 an
# sg13g2_buf_1 and an sg13g2_dlygate4sd3_1 that it added met 0.24 and
# 0.29 pF once routed and cost 1.4 ns of setup, and in L8 an sg13g2_buf_1 for
# 16 loads met 0.22 pF and cost 1.1 ns at a clock gate's enable. Each driver
# over a limit is taken one drive strength up instead, which keeps every
# routed wire.

# drivers of the nets over a slew or capacitance limit
proc electrical_drivers {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            set pin [get_ports -quiet $name]
        }
        if {![llength $pin]} {
            error "eco: $name of the limit report is neither a pin nor a port"
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
        }
    }
    foreach entry [capacitance_ratios $::capacitance_limits 0.80] {
        lappend drivers [get_full_name [get_cells -of_objects [get_pins [lindex $entry 0]]]]
    }
    return [lsort -unique $drivers]
}

# the next drive strength of a cell's own function that is not left out of
# the flow, or nothing
proc next_size {master} {
    if {![regexp {^(.+)_([0-9]+)$} $master -> base drive]} {
        return ""
    }
    set best ""
    foreach cell [get_lib_cells -quiet */${base}_*] {
        set candidate [get_name $cell]
        if {![regexp {_([0-9]+)$} $candidate -> size] || "${base}_$size" ne $candidate || $size <= $drive} {
            continue
        }
        set excluded 0
        foreach pattern [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}] {
            if {[string match $pattern $candidate]} {
                set excluded 1
            }
        }
        if {!$excluded && ($best eq "" || $size < $best_size)} {
            set best $candidate
            set best_size $size
        }
    }
    return $best
}

proc size_up {name} {
    set inst [[ord::get_db_block] findInst $name]
    set master [[$inst getMaster] getName]
    set best [next_size $master]
    if {$best eq ""} {
        puts "eco: $name ($master) is at its strongest"
        return 0
    }
    replace_cell $name $best
    puts "eco: $name $master -> $best"
    return 1
}

proc repair_electrical_by_sizing {} {
    set sized 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set drivers [electrical_drivers]
        if {![llength $drivers]} {
            break
        }
        set changed 0
        foreach driver $drivers {
            incr changed [size_up $driver]
        }
        incr sized $changed
        if {!$changed} {
            break
        }
    }
    puts "eco: $sized drivers sized up for slew and capacitance"
}
