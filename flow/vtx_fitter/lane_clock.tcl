# lane clock alignment
# The tree builder balances a lane's clock pin against the insertion delay
# that the lane view gives for all of its registers, but the paths across the
# boundary start and end at the lane's port registers. Each lane's clock pin
# is therefore delayed by buffers until its port registers, at the latency
# that the lane's run measured for them, are clocked with the top's
# registers on the other side.
set latency_file $::env(LANE_LATENCY_FILE)
if {![file readable $latency_file]} {
    error "lane_clock: $latency_file is missing"
}
# slow-corner latency of the port registers against the transition at the
# lane's clock pin, in rising order of transition
set ::latency_table {}
set handle [open $latency_file]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "slow"} {
        lassign $line corner transition mean
        if {![string is double -strict $transition] || ![string is double -strict $mean]} {
            error "lane_clock: unreadable line in $latency_file: $line"
        }
        lappend ::latency_table [list $transition $mean]
    }
}
close $handle
set ::latency_table [lsort -real -index 0 $::latency_table]
if {[llength $::latency_table] < 2} {
    error "lane_clock: fewer than two slow-corner rows in $latency_file"
}

# linear between the rows, and along the last segment beyond them
proc port_latency {transition} {
    set rows $::latency_table
    set index 1
    while {$index < [llength $rows] - 1 && $transition > [lindex $rows $index 0]} {
        incr index
    }
    lassign [lindex $rows [expr {$index - 1}]] low_transition low_latency
    lassign [lindex $rows $index] high_transition high_latency
    set fraction [expr {($transition - $low_transition) / ($high_transition - $low_transition)}]
    return [expr {$low_latency + $fraction * ($high_latency - $low_latency)}]
}

set tolerance 0.04
set ::lane_clock_gap [dict create]

# Each lane is placed early by the drift that its gap showed from the tree
# step, on placement estimates, to the first extraction of the routed top,
# so that it lands on the top's registers once routed. The ECO judges on the
# extracted wires and aims at no gap.
set ::lane_target [dict create]
foreach cell [get_cells -filter "ref_name == vtx_lane"] {
    dict set ::lane_target [get_full_name $cell] 0.0
}
if {![info exists ::lane_clock_extracted] || !$::lane_clock_extracted} {
    if {[info exists ::env(LANE_CLOCK_DRIFT)]} {
        foreach {lane drift} $::env(LANE_CLOCK_DRIFT) {
            if {![dict exists $::lane_target $lane] || ![string is double -strict $drift]} {
                error "lane_clock: LANE_CLOCK_DRIFT names $lane $drift"
            }
            dict set ::lane_target $lane $drift
        }
    }
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock pin of every register, by instance
set ::clock_pin [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set ::clock_pin [get_full_name [get_cells -of_objects $pin]] $pin
}

# the flow judges the alignment on placement estimates, the ECO on the
# extracted wires that it has read, which an estimate would replace
proc lane_clock_parasitics {} {
    if {![info exists ::lane_clock_extracted] || !$::lane_clock_extracted} {
        estimate_parasitics -placement
    }
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc top_side {lane} {
    set inputs [get_pins $lane/in_* -filter "direction == input"]
    set outputs [get_pins $lane/out_* -filter "direction == output"]
    set pins {}
    foreach start [get_fanin -to $inputs -startpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $start]
        if {[llength $cell] == 1 && [dict exists $::clock_pin [get_full_name $cell]]} {
            set name [get_full_name $cell]
            lappend pins [dict get $::clock_pin $name]
        }
    }
    foreach end [get_fanout -from $outputs -endpoints_only -flat] {
        set cell [get_cells -quiet -of_objects $end]
        if {[llength $cell] == 1 && [dict exists $::clock_pin [get_full_name $cell]]} {
            set name [get_full_name $cell]
            lappend pins [dict get $::clock_pin $name]
        }
    }
    return [lsort -unique $pins]
}

# the lane's latency is taken at the transition that its clock pin sees
proc lane_gap {lane registers} {
    set pin [get_pins $lane/clk_core]
    set arrival [get_property $pin arrival_max_rise]
    set latency [port_latency [get_property $pin slew_max_rise]]
    return [expr {[mean_arrival $registers] - ($arrival + $latency)}]
}

# the gap against the lane's target
proc lane_error {lane registers} {
    return [expr {[lane_gap $lane $registers] - [dict get $::lane_target $lane]}]
}

# driver of a lane's clock pin
proc lane_clock_driver {lane} {
    set net [[[[ord::get_db_block] findInst $lane] findITerm clk_core] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [[$iterm getInst] getName]
        }
    }
    error "lane_clock: the clock pin of $lane has no driver"
}

proc add_lane_buffer {lane master} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst $lane]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk_core] getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
        set x [expr {[$box xMax] + 8 * $dbu}]
    } else {
        set x [expr {[$box xMin] - 8 * $dbu}]
    }
    insert_buffer -buffer_cell $master -load_pins [get_pins $lane/clk_core] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name lane_clock_delay
    lane_clock_parasitics
}

# a lane that is clocked late moves up the tree: its clock pin is taken from
# the input net of the buffer that drives it, while that net has room under
# the fanout limit of 8
proc move_lane_up {lane} {
    if {[info exists ::lane_clock_extracted] && $::lane_clock_extracted} {
        return 0
    }
    set driver [lane_clock_driver $lane]
    set inst [[ord::get_db_block] findInst $driver]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        return 0
    }
    set upper [[$inst findITerm A] getNet]
    set loads 0
    foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= 8} {
        return 0
    }
    set current [[[[ord::get_db_block] findInst $lane] findITerm clk_core] getNet]
    disconnect_pin [$current getName] $lane/clk_core
    connect_pin [$upper getName] $lane/clk_core
    lane_clock_parasitics
    return 1
}

# the size of a lane's delay buffer that leaves the smallest gap, or none
# where every size leaves it larger than the gap given
proc best_size {lane buffer registers gap} {
    set best ""
    set best_gap $gap
    foreach master {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2} {
        replace_cell $buffer $master
        lane_clock_parasitics
        set trial [lane_error $lane $registers]
        if {abs($trial) < abs($best_gap)} {
            set best $master
            set best_gap $trial
        }
    }
    return [list $best $best_gap]
}

foreach cell [get_cells -filter "ref_name == vtx_lane"] {
    set lane [get_full_name $cell]
    set registers [top_side $lane]
    if {[llength $registers] < 100} {
        error "lane_clock: only [llength $registers] top registers face $lane"
    }
    set gap [lane_gap $lane $registers]
    puts [format "lane_clock: %s port registers %.3f ns before the top's %d facing registers, target %.3f ns" \
        $lane $gap [llength $registers] [dict get $::lane_target $lane]]
    dict set ::lane_clock_gap $lane $gap
    if {[info exists ::lane_clock_check_only] && $::lane_clock_check_only} {
        continue
    }

    set error [lane_error $lane $registers]
    set moves 0
    while {$error < -$tolerance && $moves < 6 && [move_lane_up $lane]} {
        incr moves
        set error [lane_error $lane $registers]
        puts [format "lane_clock: %s moved up the tree, %.3f ns from its target" $lane $error]
    }

    set driver [lane_clock_driver $lane]
    if {abs($error) > $tolerance && [string match lane_clock_delay* $driver]} {
        set original [[[[ord::get_db_block] findInst $driver] getMaster] getName]
        lassign [best_size $lane $driver $registers $error] best error
        if {$best eq ""} {
            set best $original
        }
        replace_cell $driver $best
        lane_clock_parasitics
        set error [lane_error $lane $registers]
        puts [format "lane_clock: %s delay buffer %s resized to %s, %.3f ns from its target" $lane $driver $best $error]
    }

    # each buffer takes the size that leaves the smallest error, and one that
    # makes the error larger is taken out again
    set added {}
    while {$error > $tolerance && [llength $added] < 12} {
        add_lane_buffer $lane sg13g2_buf_4
        set buffer [lane_clock_driver $lane]
        lassign [best_size $lane $buffer $registers $error] best best_error
        if {$best eq ""} {
            if {![string match lane_clock_delay* $buffer]} {
                error "lane_clock: $buffer is not a lane clock buffer"
            }
            remove_buffers $buffer
            lane_clock_parasitics
            break
        }
        replace_cell $buffer $best
        lane_clock_parasitics
        lappend added $best
        set error [lane_error $lane $registers]
    }
    # a lane that needed no delay gets the fastest buffer before its pin where
    # that keeps it within the tolerance, so that the ECO has a buffer to
    # resize either way
    if {![string match lane_clock_delay* [lane_clock_driver $lane]]} {
        add_lane_buffer $lane sg13g2_buf_16
        set error [lane_error $lane $registers]
        if {abs($error) > $tolerance} {
            remove_buffers [lane_clock_driver $lane]
            lane_clock_parasitics
            set error [lane_error $lane $registers]
            puts "lane_clock: $lane keeps no delay buffer, since the fastest one moves it out of the tolerance"
        }
    }
    lane_clock_parasitics
    set gap [lane_gap $lane $registers]
    dict set ::lane_clock_gap $lane $gap
    puts [format "lane_clock: %s gets %s, gap %.3f ns, %.3f ns from its target" $lane \
        [expr {[llength $added] ? $added : "no further buffer"}] $gap [lane_error $lane $registers]]
}
