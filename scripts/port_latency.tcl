# clock latency at the stream port registers of one level, one corner a session
foreach name {LATENCY_DB LATENCY_SDC LATENCY_SPEF LATENCY_LIBS LATENCY_CORNER LATENCY_OUT LATENCY_PORTS LATENCY_SLEWS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach path [list $::env(LATENCY_DB) $::env(LATENCY_SDC) $::env(LATENCY_SPEF) {*}$::env(LATENCY_LIBS)] {
    if {![file readable $path]} {
        puts "FAIL: $path is missing"
        exit 1
    }
}

foreach lib $::env(LATENCY_LIBS) {
    read_liberty $lib
}
read_db $::env(LATENCY_DB)
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LATENCY_SPEF)

# registers behind the input ports and ahead of the output ports
source [file join [file dirname [info script]] port_registers.tcl]
set registers [port_registers [all_registers -edge_triggered -clock_pins] $::env(LATENCY_PORTS)]
if {[llength $registers] < 10} {
    puts "FAIL: only [llength $registers] port registers found"
    exit 1
}

# The latency inside a level rises with the transition at its clock pin, so
# it is given for each transition in LATENCY_SLEWS, the first being an ideal
# edge. A row holds corner, transition, mean, lowest, highest and count.
set handle [open $::env(LATENCY_OUT) w]
foreach transition $::env(LATENCY_SLEWS) {
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set_input_transition $transition [get_ports [get_full_name $source]]
        }
    }
    set sum 0.0
    set low 1e30
    set high -1e30
    foreach pin $registers {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e15} {
            puts "FAIL: no clock arrival at [get_full_name $pin]"
            exit 1
        }
        set sum [expr {$sum + $arrival}]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set mean [expr {$sum / [llength $registers]}]
    puts $handle [format "%s %.3f %.4f %.4f %.4f %d" $::env(LATENCY_CORNER) $transition $mean $low $high [llength $registers]]
    puts [format "port latency at %s with a %.3f ns edge: mean %.3f ns, %.3f to %.3f ns over %d registers" \
        $::env(LATENCY_CORNER) $transition $mean $low $high [llength $registers]]
}
close $handle
