set design $::env(HANDOFF_STA_DESIGN)
set corners $::env(HANDOFF_STA_CORNERS)

define_corners {*}$corners
foreach corner $corners {
    foreach lib $::env(HANDOFF_STA_LIBS_$corner) {
        read_liberty -corner $corner $lib
    }
}
read_verilog $::env(HANDOFF_STA_NETLIST)
link_design $design
foreach corner $corners {
    read_spef -corner $corner $::env(HANDOFF_STA_SPEF_$corner)
}
read_sdc $::env(HANDOFF_STA_SDC)
puts "handoff sta: $design read with [file tail $::env(HANDOFF_STA_SDC)] and the SPEF of $corners"

if {![info exists ::env(HANDOFF_STA_PASS)] || $::env(HANDOFF_STA_PASS) eq ""} {
    exit
}

# pass-through stages
# Each pass_in bit is followed through the D pins of its registers to a
# pass_out bit, so the count comes from the netlist, not the RTL. Scan data
# pins and scan_out are left aside, because the chains pass through the
# same registers.
proc next_stage {nets} {
    set registers {}
    set ports {}
    set queue $nets
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach port [get_ports -quiet -of_objects $net] {
            if {[string match "pass_out*" [get_full_name $port]]} {
                lappend ports $port
            }
        }
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
            set cell [get_cells -of_objects $load]
            set cell_pins [get_pins -of_objects $cell]
            set clocked 0
            foreach cell_pin $cell_pins {
                if {[get_property $cell_pin lib_pin_name] eq "CLK"} {
                    set clocked 1
                }
            }
            if {!$clocked} {
                lappend queue {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
            } elseif {[get_property $load lib_pin_name] eq "D"} {
                lappend registers $cell
            }
        }
    }
    return [list $registers $ports]
}

set stage_counts {}
set stage_cells {}
foreach port [get_ports {pass_in[*]}] {
    set from [get_nets [get_full_name $port]]
    set count 0
    while {$count < 8} {
        lassign [next_stage $from] registers ports
        if {[llength $ports] > 0} {
            break
        }
        if {[llength $registers] != 1} {
            error "pass-through: [get_full_name $port] reaches [llength $registers] registers at stage [expr {$count + 1}]"
        }
        set cell [lindex $registers 0]
        dict lappend stage_cells [incr count] $cell
        set from [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
    }
    lappend stage_counts $count
}
set stages [lsort -unique -integer $stage_counts]
if {[llength $stages] != 1} {
    error "pass-through: the bits have $stages register stages"
}
set period [get_property [get_clocks clk_ro] period]

# worst path of each segment at each corner
proc worst {corner delay args} {
    set ends [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return {}
    }
    set end [lindex $ends 0]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    return [list [get_property $end slack] $arrival [get_full_name [get_property $end endpoint]]]
}

set segments [list \
    "pass_in to stage 1" [list -from [get_ports {pass_in[*]}]] \
    "stage $stages to pass_out" [list -from [dict get $stage_cells $stages] -to [get_ports {pass_out[*]}]]]
for {set stage 1} {$stage < $stages} {incr stage} {
    lappend segments "stage $stage to stage [expr {$stage + 1}]" \
        [list -from [dict get $stage_cells $stage] -to [dict get $stage_cells [expr {$stage + 1}]]]
}

set lines {}
set met 1
lappend lines [format "pass-through: %d register stages on clk_ro (period %g ns) in every one of %d bits" \
    $stages $period [llength $stage_counts]]
foreach corner $corners {
    foreach {name options} $segments {
        foreach delay {max min} {
            set result [worst $corner $delay {*}$options]
            if {$result eq {}} {
                error "pass-through: no $delay path from $name"
            }
            lassign $result slack arrival endpoint
            if {$slack < 0} {
                set met 0
            }
            lappend lines [format "pass-through: %s %s %s, arrival %.3f ns after the launching edge, slack %.3f ns" \
                $corner [expr {$delay eq "max" ? "setup" : "hold"}] $name $arrival $slack]
        }
    }
}
set cycles [expr {$stages + 1}]
if {$met} {
    lappend lines [format "pass-through: %d cycles of clk_ro edge to edge (%g ns), the neighbour's launch to its capture, every segment met" \
        $cycles [expr {$cycles * $period}]]
} else {
    lappend lines "pass-through: a segment misses its budget, so $cycles cycles edge to edge are not met"
}
set file [open $::env(HANDOFF_STA_PASS) w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]
