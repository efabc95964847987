set failures {}

proc fail {text} {
    lappend ::failures $text
    puts "FAIL: $text"
}

proc stop {text} {
    puts "FAIL: $text"
    exit 1
}

proc ns {value} {
    format %.3f $value
}

# the timer reports a slack of about 1e39 ns when nothing was timed
proc timed {value what} {
    if {![string is double -strict $value] || abs($value) > 1e15} {
        fail "$what: no figure ($value)"
        return 0
    }
    return 1
}

# inputs
foreach name {FLAT_MODE FLAT_CORNER FLAT_SDC FLAT_TOP_NETLIST FLAT_LANE_NETLIST FLAT_LANES FLAT_OUT FLAT_SKEW_BUDGET FLAT_MIN_PORT_REGISTERS
    FLAT_SETUP_MARGIN FLAT_HOLD_MARGIN FLAT_CAPACITANCE_RATIO FLAT_DATA_SLEW} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set key [string toupper $corner]
foreach name [list FLAT_${key}_LIBS FLAT_TOP_${key}_SPEF FLAT_LANE_${key}_SPEF] {
    if {![info exists ::env($name)] || $::env($name) eq ""} { stop "$name is not set" }
}
set libs $::env(FLAT_${key}_LIBS)
set top_spef $::env(FLAT_TOP_${key}_SPEF)
set lane_spef $::env(FLAT_LANE_${key}_SPEF)
set lanes $::env(FLAT_LANES)
set out $::env(FLAT_OUT)
set path_count [expr {[info exists ::env(FLAT_PATHS)] ? $::env(FLAT_PATHS) : 10}]
set clock_tree [expr {[info exists ::env(FLAT_CLOCK_TREE)] ? $::env(FLAT_CLOCK_TREE) : 1}]

set inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_LANE_NETLIST) {*}$libs]
foreach spef [list $top_spef $lane_spef] {
    if {$spef ne "none"} { lappend inputs $spef }
}
set missing {}
foreach path $inputs {
    if {![file isfile $path] || ![file readable $path]} { lappend missing $path }
}
if {[llength $missing]} { stop "missing [join $missing {, }]" }
file mkdir $out

# design
foreach lib $libs { read_liberty $lib }
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_LANE_NETLIST)
link_design vtx_fitter
foreach lane $lanes {
    set cell [get_cells -quiet $lane]
    if {[llength $cell] != 1} { stop "no instance $lane in vtx_fitter" }
    if {[get_property $cell ref_name] ne "vtx_lane" || ![get_property $cell is_hierarchical]} {
        stop "$lane is a [get_property $cell ref_name], not the netlist of vtx_lane"
    }
}

# parasitics
if {$top_spef ne "none"} { read_spef $top_spef }
if {$lane_spef ne "none"} {
    foreach lane $lanes { read_spef -path $lane $lane_spef }
}

# clocks and constraints
# the SDC places its port budgets at the mean register arrival, which it only
# measures on propagated clocks, so the tree is declared before reading it
if {$clock_tree} { set ::clock_tree_built 1 }
read_sdc $::env(FLAT_SDC)
if {$clock_tree} { set_propagated_clock [all_clocks] }

# the two-cycle exception of the configuration names the lanes' cfg_ pins as
# endpoints, which the flat netlist holds as hierarchical pins, so the same
# exception is stated through them here
if {$mode eq "func"} {
    set lane_cfg {}
    foreach lane $lanes { lappend lane_cfg {*}[get_pins $lane/cfg_*] }
    if {[llength $lane_cfg]} {
        set_multicycle_path -setup 2 -through $lane_cfg
        set_multicycle_path -hold 1 -through $lane_cfg
    }
}

# annotation
# unannotated drivers without loads (clock tree dummy loads, unused ports) do not time anything
if {$top_spef ne "none" && $lane_spef ne "none"} {
    report_parasitic_annotation -report_unannotated > $out/annotation.rpt
    set stream [open $out/annotation.rpt]
    set lines [split [read $stream] "\n"]
    close $stream
    if {![regexp {Found (\d+) unannotated drivers} [lindex $lines 0] -> count]} {
        fail "cannot read $out/annotation.rpt"
    }
    set loaded {}
    foreach line [lrange $lines 1 end] {
        set name [string trim $line]
        if {$name eq ""} continue
        if {[regexp {^Found (\d+) partially unannotated drivers} $name -> partial]} break
        if {[llength [get_pins -quiet $name]]} {
            set net [get_nets -quiet -of_objects [get_pins $name]]
        } elseif {[llength [get_ports -quiet $name]]} {
            set net [get_nets -quiet $name]
        } else {
            fail "annotation report names $name, which is neither pin nor port"
            continue
        }
        if {![llength $net]} continue
        if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            lappend loaded $name
        }
    }
    if {![info exists partial]} {
        fail "cannot read the partial count in $out/annotation.rpt"
    } elseif {$partial > 0 || [llength $loaded]} {
        fail "[llength $loaded] loaded drivers without parasitics ([lrange $loaded 0 4]), $partial partly annotated"
    }
}

# worst slack
set summary [open $out/summary.txt w]
puts $summary "mode $mode, corner $corner, clocks [expr {$clock_tree ? "propagated" : "ideal"}]"
puts $summary "top $::env(FLAT_TOP_NETLIST), parasitics $top_spef"
puts $summary "lane $::env(FLAT_LANE_NETLIST), parasitics $lane_spef, placed as $lanes"
puts $summary [format "%-6s %-6s %-6s %10s %12s" mode corner check worst_ns tns_ns]
foreach {check side} {setup max hold min} {
    set worst [worst_slack -$side]
    set total [total_negative_slack -$side]
    if {![timed $worst "$check worst slack"] || ![timed $total "$check total negative slack"]} continue
    puts $summary [format "%-6s %-6s %-6s %10s %12s" $mode $corner $check [ns $worst] [ns $total]]
    set margin $::env(FLAT_[string toupper $check]_MARGIN)
    if {$worst < $margin} { fail "$check worst slack [ns $worst] ns in $mode at $corner, below the margin of $margin ns" }
    report_checks -path_delay $side -group_path_count $path_count -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $out/$check.rpt
}

# slew and capacitance
# the SDC limits data slew, and Liberty every pin. Load is also held to a
# fraction of the driver's Liberty limit, which the timer does not check.
set slew_count [sta::max_slew_violation_count]
puts $summary ""
puts $summary "pins over their slew limit: $slew_count"
report_check_types -max_slew -max_capacitance -violators > $out/electrical.rpt
if {$slew_count > 0} { fail "$slew_count pins over their slew limit in $mode at $corner" }
# pins in no clock domain are held to the data limit here, and listed
source [file join [file dirname [info script]] .. flow common capacitance_ratio.tcl]
set data_slew $::env(FLAT_DATA_SLEW)
set unbound [unbound_slews]
set unbound_over {}
set handle [open $out/slew_unbound.rpt w]
foreach entry $unbound {
    lassign $entry pin slew
    puts $handle [format "%-70s %8.3f" $pin $slew]
    if {$slew > $data_slew} {
        lappend unbound_over $pin
    }
}
close $handle
puts $summary "pins in no clock domain, held to $data_slew ns here: [llength $unbound]"
if {[llength $unbound_over]} {
    fail "[llength $unbound_over] pins in no clock domain over $data_slew ns ([lrange $unbound_over 0 4])"
}
set capacitance_limits [read_capacitance_limits $libs]
set ratio_limit $::env(FLAT_CAPACITANCE_RATIO)
set heavy [capacitance_ratios $capacitance_limits 0.0]
set handle [open $out/capacitance.rpt w]
puts $handle [format "%-60s %7s %9s %9s" driver ratio load_pf limit_pf]
foreach entry [lrange $heavy 0 49] {
    lassign $entry pin ratio load limit
    puts $handle [format "%-60s %7.3f %9.4f %9.4f" $pin $ratio $load $limit]
}
close $handle
lassign [lindex $heavy 0] pin ratio load limit
puts $summary [format "worst load against its driver's limit: %.3f (%.4f of %.4f pF at %s)" $ratio $load $limit $pin]
if {$ratio > $ratio_limit} {
    fail [format "%s drives %.4f pF, %.3f of its limit of %.4f pF, over %s" $pin $load $ratio $limit $ratio_limit]
}

# paths across the lane boundary
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[get_property $pin direction] eq "input"} {
            lappend lane_inputs $pin
        } else {
            lappend lane_outputs $pin
        }
    }
}
set boundary [open $out/boundary.rpt w]
puts $summary ""
puts $summary [format "%-6s %-6s %-8s %10s  %s" check side paths worst_ns "worst path"]
foreach {check side} {setup max hold min} {
    foreach {direction pins} [list into $lane_inputs out_of $lane_outputs] {
        set ends [find_timing_paths -through $pins -path_delay $side -group_path_count $path_count \
            -endpoint_path_count 1 -sort_by_slack]
        if {![llength $ends]} {
            fail "no $check path runs $direction the lanes"
            continue
        }
        puts $boundary "$check paths $direction the lanes, worst first"
        foreach end [lrange $ends 0 [expr {$path_count - 1}]] {
            puts $boundary [format "  %10s  %s -> %s" [ns [get_property $end slack]] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
        puts $boundary ""
        set worst [get_property [lindex $ends 0] slack]
        if {![timed $worst "$check slack $direction the lanes"]} continue
        puts $summary [format "%-6s %-6s %-8d %10s  %s -> %s" $check $direction [llength $ends] [ns $worst] \
            [get_full_name [get_property [lindex $ends 0] startpoint]] \
            [get_full_name [get_property [lindex $ends 0] endpoint]]]
    }
}
close $boundary
foreach {check side} {setup max hold min} {
    report_checks -through $lane_inputs -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $out/into_lanes_$check.rpt
    report_checks -through $lane_outputs -path_delay $side -group_path_count 3 -format full_clock_expanded \
        -fields {slew cap fanout input_pins} -digits 3 > $out/out_of_lanes_$check.rpt
}

# clock latency at the registers
puts $summary ""
puts $summary [format "%-9s %-8s %9s %9s %9s %9s %12s" clock group sinks early_ns mean_ns late_ns lane_vs_top_ns]
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set groups [dict create]
    foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
        set group top
        if {[regexp {^([^/]+)/} [get_full_name $pin] -> head] && $head in $lanes} { set group $head }
        dict lappend groups $group [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
    set top_mean ""
    foreach group [concat top $lanes] {
        if {![dict exists $groups $group]} continue
        set early {}
        set late {}
        foreach entry [dict get $groups $group] {
            lassign $entry low high
            if {![timed $low "$name latency at $group"] || ![timed $high "$name latency at $group"]} break
            lappend early $low
            lappend late $high
        }
        if {[llength $late] != [llength [dict get $groups $group]]} continue
        set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        if {$group eq "top"} { set top_mean $mean }
        set offset -
        if {$group ne "top" && $top_mean ne ""} { set offset [ns [expr {$mean - $top_mean}]] }
        puts $summary [format "%-9s %-8s %9d %9s %9s %9s %12s" $name $group [llength $late] \
            [ns [tcl::mathfunc::min {*}$early]] [ns $mean] [ns [tcl::mathfunc::max {*}$late]] $offset]
    }
    if {$name eq "clk_core"} {
        foreach lane $lanes {
            if {![dict exists $groups $lane]} { fail "clk_core reaches no register of $lane" }
        }
    }
}

# boundary skew
# mean clock arrival at the stream port registers on each side of every lane
# boundary, against the specification's budget
set skew_budget $::env(FLAT_SKEW_BUDGET)
set register_clock [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set register_clock [get_full_name [get_cells -of_objects $pin]] $pin
}
proc clock_pins_of {pins} {
    set result {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {[llength $cell] == 1 && [dict exists $::register_clock [get_full_name $cell]]} {
            lappend result [dict get $::register_clock [get_full_name $cell]]
        }
    }
    return [lsort -unique $result]
}
proc mean_late {pins} {
    set sum 0.0
    foreach pin $pins { set sum [expr {$sum + [get_property $pin arrival_max_rise]}] }
    return [expr {$sum / [llength $pins]}]
}
puts $summary ""
puts $summary [format "%-8s %9s %9s %9s %9s %9s %9s" lane lane_regs lane_ns lane_spread top_regs top_ns skew_ns]
foreach lane $lanes {
    set into [get_pins $lane/in_* -filter "direction == input"]
    lappend into {*}[get_pins $lane/out_* -filter "direction == input"]
    set out_of [get_pins $lane/out_* -filter "direction == output"]
    lappend out_of {*}[get_pins $lane/in_* -filter "direction == output"]
    set lane_side [clock_pins_of [concat [get_fanout -from $into -endpoints_only -flat] \
        [get_fanin -to $out_of -startpoints_only -flat]]]
    set top_side [clock_pins_of [concat [get_fanin -to $into -startpoints_only -flat] \
        [get_fanout -from $out_of -endpoints_only -flat]]]
    if {[llength $lane_side] < $::env(FLAT_MIN_PORT_REGISTERS) || [llength $top_side] < $::env(FLAT_MIN_PORT_REGISTERS)} {
        fail "$lane: only [llength $lane_side] lane and [llength $top_side] top port registers found"
        continue
    }
    set lane_mean [mean_late $lane_side]
    set top_mean [mean_late $top_side]
    set arrivals {}
    foreach pin $lane_side { lappend arrivals [get_property $pin arrival_max_rise] }
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set skew [expr {$lane_mean - $top_mean}]
    puts $summary [format "%-8s %9d %9s %9s %9d %9s %9s" $lane [llength $lane_side] [ns $lane_mean] \
        [ns $spread] [llength $top_side] [ns $top_mean] [ns $skew]]
    if {abs($skew) > $skew_budget} {
        fail "$lane: port registers clocked [ns $skew] ns from the top's, over the budget of $skew_budget ns"
    }
}

if {!$clock_tree} { fail "clocks were ideal" }
foreach {level spef} [list top $top_spef lane $lane_spef] {
    if {$spef eq "none"} { fail "the $level was timed without parasitics" }
}

puts $summary ""
if {[llength $failures]} {
    foreach text $failures { puts $summary "FAIL: $text" }
    close $summary
    exit 1
}
puts $summary "PASS: $mode at $corner"
close $summary
exit 0
