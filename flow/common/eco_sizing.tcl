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
    set ::electrical_pins [dict create]
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)$} [string trim $line] -> name]} {
            continue
        }
        # the timer takes no port in get_nets -of_objects, and a port's net
        # carries the port's name
        set pin [get_pins -quiet $name]
        if {[llength $pin]} {
            set net [get_nets -of_objects $pin]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            error "eco: $name of the limit report is neither a pin nor a port"
        }
        if {![llength $net]} {
            error "eco: no net found for $name of the limit report"
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
            dict lappend ::electrical_pins [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
        }
    }
    foreach entry [unbound_slews] {
        lassign $entry name slew
        if {$slew <= $::data_slew_limit} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"] {
            lappend drivers [get_full_name [get_cells -of_objects $driver]]
            dict lappend ::electrical_pins [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
        }
    }
    foreach entry [capacitance_ratios $::capacitance_limits 0.80] {
        set driver [get_pins [lindex $entry 0]]
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
        dict lappend ::electrical_pins [get_full_name [get_cells -of_objects $driver]] [get_full_name $driver]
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
    set master [get_property [get_cells $name] ref_name]
    set best [next_size $master]
    if {$best eq ""} {
        puts "eco: $name ($master) is at its strongest"
        return 0
    }
    replace_cell $name $best
    puts "eco: $name $master -> $best"
    return 1
}

# a gate with no larger size hands its net to an sg13g2_buf_8 beside it. The
# buffer's new net has no extracted wire yet, so it is given the old net's
# wire capacitance until the next round extracts it.
proc buffer_net {name stem} {
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {![llength $loads] || [llength [get_ports -quiet -of_objects $net]]} {
        return 0
    }
    set wire [$net wire_capacitance [sta::cmd_scene] max]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    # beside the pin of a hardened block, not at the block's origin
    if {[[$inst getMaster] isBlock]} {
        lassign [[$inst findITerm [get_property $pin lib_pin_name]] getAvgXY] placed x y
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $stem -net_name ${stem}_net
    set buffer_net [get_nets -of_objects [lindex $loads 0]]
    set_load [sta::capacitance_sta_ui $wire] $buffer_net
    lappend ::drive_nets [get_full_name $buffer_net]
    puts [format "eco: %s (%s) gets an sg13g2_buf_8 for %d loads and %.3f pF of wire" \
        $name [[$inst getMaster] getName] [llength $loads] [expr {$wire * 1e12}]]
    return 1
}

proc repair_electrical_by_sizing {} {
    if {![info exists ::drive_nets]} {
        set ::drive_nets {}
    }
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

    set buffered 0
    foreach driver [electrical_drivers] {
        if {[next_size [get_property [get_cells $driver] ref_name]] ne ""} {
            continue
        }
        # a hardened block's outputs are buffered one by one, where they fail
        set pins [get_pins -of_objects [get_cells $driver] -filter "direction == output"]
        if {[[[sta::sta_to_db_inst [get_cells $driver]] getMaster] isBlock]} {
            set pins [get_pins [lsort -unique [dict get $::electrical_pins $driver]]]
        }
        foreach pin $pins {
            incr buffered [buffer_net [get_full_name $pin] "eco_electrical_$::env(ECO_ROUND)_$buffered"]
        }
    }
    puts "eco: $buffered nets of drivers at their strongest get a buffer"
}

# the round's electrical state: pins over a slew limit, pins in no clock
# domain over the SDC's data slew limit (1.25 ns), nets over 80% of their
# driver's capacitance limit, and the worst fraction of a limit
proc electrical_state {} {
    set ::data_slew_limit 1.25
    set slew [sta::max_slew_violation_count]
    foreach entry [unbound_slews] {
        if {[lindex $entry 1] > $::data_slew_limit} {
            incr slew
        }
    }
    set ::capacitance_limits [read_capacitance_limits [concat $::env(LIB_FILES) $::env(ADDITIONAL_LIBS)]]
    set capacitance [llength [capacitance_ratios $::capacitance_limits 0.80]]
    set worst [lindex [worst_capacitance_ratio $::capacitance_limits] 1]
    return [list $slew $capacitance $worst]
}
