# capacitance against the driver's Liberty limit
# The timer reports only the pins over their limit, so the fraction of the
# limit that a net uses is computed here from the limits in the Liberty files.

proc read_capacitance_limits {libs} {
    set limits [dict create]
    foreach lib $libs {
        set handle [open $lib]
        set default ""
        set cell ""
        set pin ""
        while {[gets $handle line] >= 0} {
            if {[regexp {^\s*default_max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
                set default $value
            } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> cell]} {
                set pin ""
            } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
                if {$default ne "" && $cell ne ""} {
                    dict set limits $cell/$pin $default
                }
            } elseif {$pin ne "" && [regexp {^\s*max_capacitance\s*:\s*"?([0-9.eE+-]+)} $line -> value]} {
                dict set limits $cell/$pin $value
            }
        }
        close $handle
    }
    if {[dict size $limits] == 0} {
        error "capacitance_ratio: no max_capacitance in $libs"
    }
    return $limits
}

# driver pins whose load exceeds the given fraction of their limit, worst
# first, as {pin ratio load_pf limit_pf}
proc capacitance_ratios {limits fraction} {
    set scene [sta::cmd_scene]
    set over {}
    set checked 0
    foreach pin [get_pins -hierarchical * -filter "direction == output"] {
        if {[get_property $pin is_hierarchical]} {
            continue
        }
        set cell [get_cells -of_objects $pin]
        set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
        if {![dict exists $limits $key]} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || $net eq "NULL"} {
            continue
        }
        set load [expr {[$net capacitance $scene max] * 1e12}]
        set limit [dict get $limits $key]
        incr checked
        if {$load > $fraction * $limit} {
            lappend over [list [get_full_name $pin] [expr {$load / $limit}] $load $limit]
        }
    }
    if {$checked == 0} {
        error "capacitance_ratio: no driver pin with a Liberty limit"
    }
    return [lsort -real -decreasing -index 1 $over]
}

# the worst fraction over every driver, as {pin ratio load_pf limit_pf}
proc worst_capacitance_ratio {limits} {
    set all [capacitance_ratios $limits 0.0]
    return [lindex $all 0]
}

# pins outside every clock domain
# The SDC's data slew limit binds the pins in some clock's domain. Pins in no
# domain (tie cells, constants, a reset pin timed by a bound alone) keep the
# Liberty limit only, so the callers hold them to the data limit themselves.
# Returns {pin slew} for every such leaf pin with a slew.
proc unbound_slews {} {
    set result {}
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin is_hierarchical] || [get_property $pin is_clock]
            || [llength [get_property $pin clock_domains]]} {
            continue
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew] || abs($slew) > 1e15} {
            continue
        }
        lappend result [list [get_full_name $pin] $slew]
    }
    return $result
}
