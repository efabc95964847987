# lane clock alignment
# The tree builder balances a lane's clock pin against the insertion delay
# that the lane view gives for all of its registers, but the paths across the
# boundary start and end at the lane's port registers. Each lane's clock pin
# is therefore delayed by buffers until its port registers, at the latency
# that the lane's run measured for them, are clocked with the top's
# registers on the other side.
source [file join [file dirname [info script]] lane_latency.tcl]

set tolerance 0.04
set ::lane_clock_gap [dict create]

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

# delay chain before a lane's clock pin
# A lane's clock pin loads its driver with the lane's root wire (about
# 0.13 pF), so one buffer size more or less moved a lane by 0.15 ns at T11's
# tree step. The pin is therefore driven by an sg13g2_buf_16, and the delay is
# set by small cells ahead of it, whose load is that buffer alone.
set ::delay_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::pin_masters {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# the delay cells from the lane pin upwards, and the input at the top of them
proc lane_chain {lane} {
    set iterm [[[ord::get_db_block] findInst $lane] findITerm clk_core]
    set chain {}
    while {1} {
        set driver [net_driver [$iterm getNet]]
        if {$driver eq "" || ![string match lane_clock_delay* [$driver getName]]} {
            return [list $chain $iterm]
        }
        lappend chain [$driver getName]
        set iterm [$driver findITerm A]
    }
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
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
    set top [lindex [lane_chain $lane] 1]
    insert_buffer -buffer_cell $master -load_pins [get_pins [iterm_name $top]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name lane_clock_delay
    lane_clock_parasitics
    return [[net_driver [$top getNet]] getName]
}

# a lane that is clocked late moves up the tree: its chain is taken from the
# input net of the tree buffer that drives it, while that net has room under
# the fanout limit of 8
proc move_lane_up {lane} {
    if {[info exists ::lane_clock_extracted] && $::lane_clock_extracted} {
        return 0
    }
    set top [lindex [lane_chain $lane] 1]
    set current [$top getNet]
    set driver [net_driver $current]
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return 0
    }
    set upper [[$driver findITerm A] getNet]
    set loads 0
    foreach iterm [$upper getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    if {$loads >= 8} {
        return 0
    }
    disconnect_pin [$current getName] [iterm_name $top]
    connect_pin [$upper getName] [iterm_name $top]
    lane_clock_parasitics
    return 1
}

# the size in masters that leaves the smallest error, or none where every
# size leaves it larger than the error given
proc best_size {lane buffer registers error masters} {
    set best ""
    set best_error $error
    foreach master $masters {
        replace_cell $buffer $master
        lane_clock_parasitics
        set trial [lane_error $lane $registers]
        if {abs($trial) < abs($best_error)} {
            set best $master
            set best_error $trial
        }
    }
    return [list $best $best_error]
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

    # pin driver
    set chain [lindex [lane_chain $lane] 0]
    if {![llength $chain]} {
        add_lane_buffer $lane sg13g2_buf_16
        set chain [lindex [lane_chain $lane] 0]
    }
    set pin_driver [lindex $chain 0]
    set error [lane_error $lane $registers]

    # late: up the tree, then a smaller pin driver, then fewer delay cells
    set moves 0
    while {$error < -$tolerance && $moves < 6 && [move_lane_up $lane]} {
        incr moves
        set error [lane_error $lane $registers]
        puts [format "lane_clock: %s moved up the tree, %.3f ns from its target" $lane $error]
    }
    while {$error < -$tolerance && [llength [lindex [lane_chain $lane] 0]] > 1} {
        remove_buffers [lindex [lane_chain $lane] 0 end]
        lane_clock_parasitics
        set error [lane_error $lane $registers]
        puts [format "lane_clock: %s loses a delay cell, %.3f ns from its target" $lane $error]
    }
    if {abs($error) > $tolerance} {
        set original [[[[ord::get_db_block] findInst $pin_driver] getMaster] getName]
        lassign [best_size $lane $pin_driver $registers $error $::pin_masters] best error
        if {$best eq ""} {
            set best $original
        }
        replace_cell $pin_driver $best
        lane_clock_parasitics
        set error [lane_error $lane $registers]
        puts [format "lane_clock: %s pin driver %s is %s, %.3f ns from its target" $lane $pin_driver $best $error]
    }

    # early: delay cells ahead of the pin driver, each of the size that leaves
    # the smallest error, and one that makes the error larger is taken out
    set added {}
    while {$error > $tolerance && [llength $added] < 12} {
        set buffer [add_lane_buffer $lane sg13g2_buf_1]
        lassign [best_size $lane $buffer $registers $error $::delay_masters] best best_error
        if {$best eq ""} {
            remove_buffers $buffer
            lane_clock_parasitics
            break
        }
        replace_cell $buffer $best
        lane_clock_parasitics
        lappend added $best
        set error [lane_error $lane $registers]
    }
    lane_clock_parasitics
    set gap [lane_gap $lane $registers]
    dict set ::lane_clock_gap $lane $gap
    puts [format "lane_clock: %s gets %s, gap %.3f ns, %.3f ns from its target" $lane \
        [expr {[llength $added] ? $added : "no delay cell"}] $gap [lane_error $lane $registers]]
}

# The pin drivers and delay cells change the load on the tree buffers that
# the lanes share with the top's branches, which moved some branches by
# 0.1 ns in a trial on T13's tree step, so at the tree step the branches are
# balanced once more, to the registers that the lanes are now aligned to.
if {![info exists ::lane_clock_extracted] || !$::lane_clock_extracted} {
    set facing {}
    foreach cell [get_cells -filter "ref_name == vtx_lane"] {
        lappend facing {*}[top_side [get_full_name $cell]]
    }
    set ::gate_balance_target [mean_arrival [lsort -unique $facing]]
    source [file join [file dirname [info script]] gate_balance.tcl]
}
