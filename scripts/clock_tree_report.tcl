# structure and insertion delay of one clock tree, one corner a session
foreach name {TREE_DB TREE_SDC TREE_LIBS TREE_CLOCK TREE_PORTS TREE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach path [list $::env(TREE_DB) $::env(TREE_SDC) {*}$::env(TREE_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_DB)
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
    read_spef $::env(TREE_SPEF)
} else {
    source $::env(TREE_RC)
    estimate_parasitics -placement
}

# the edge at the clock port is ideal unless a transition is given
set clock [get_clocks $::env(TREE_CLOCK)]
set port [get_ports [get_full_name [lindex [get_property $clock sources] 0]]]
set transition [expr {[info exists ::env(TREE_TRANSITION)] ? $::env(TREE_TRANSITION) : 0.0}]
set_input_transition $transition $port

# tree cells by depth from the port
set block [ord::get_db_block]
set net [[$block findBTerm [get_full_name $port]] getNet]
set level 0
set nets [list $net]
set cells [dict create]
set area 0.0
set depth_of_sinks [dict create]
set macros 0
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isClocked]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                incr macros
                dict incr depth_of_sinks $level
                continue
            }
            if {[$master isSequential] && ![string match *gcp* [$master getName]]} {
                dict incr depth_of_sinks $level
                continue
            }
            set output ""
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    set output [$other getNet]
                }
            }
            if {$output eq ""} {
                continue
            }
            dict incr cells [$master getName]
            set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
            lappend next $output
        }
    }
    set nets $next
    if {[llength $nets]} {
        incr level
    }
}

# arrivals at the registers and at the port registers
set registers [all_registers -clock $::env(TREE_CLOCK) -edge_triggered -clock_pins]
source [file join [file dirname [info script]] port_registers.tcl]
set port_registers [port_registers $registers $::env(TREE_PORTS)]

proc spread {pins} {
    set values {}
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e15} {
            puts "FAIL: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        lappend values $arrival
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

# transition at every pin of the tree
set worst_slew 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_clock]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst_slew && abs($slew) < 1e15} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
}

set handle [open $::env(TREE_OUT) w]
puts $handle "clock $::env(TREE_CLOCK), edge $transition ns at [get_full_name $port]"
puts $handle "levels $level"
puts $handle [format "tree cells %d, area %.1f um2" [tcl::mathop::+ 0 {*}[dict values $cells]] $area]
foreach master [lsort [dict keys $cells]] {
    puts $handle "  $master [dict get $cells $master]"
}
puts $handle "sinks by depth:"
foreach depth [lsort -integer [dict keys $depth_of_sinks]] {
    puts $handle "  $depth [dict get $depth_of_sinks $depth]"
}
lassign [spread $registers] low mean high
puts $handle [format "registers %d: arrival %.3f to %.3f ns, mean %.3f ns" [llength $registers] $low $high $mean]
if {[llength $port_registers]} {
    lassign [spread $port_registers] low mean high
    puts $handle [format "port registers %d: arrival %.3f to %.3f ns, mean %.3f ns" [llength $port_registers] $low $high $mean]
}
puts $handle [format "worst tree transition %.3f ns at %s" $worst_slew $worst_pin]
close $handle
puts [read [open $::env(TREE_OUT)]]
