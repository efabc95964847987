# clock gate branches
# The tree builder puts the top's 24 clock gates on the lanes' macro tree and
# its ungated registers on a tree of their own, and balances the two with
# chains of delay buffers. In run T12 the registers under each gate were
# clocked at means from 2.89 to 3.65 ns, and the worst setup path ran from an
# ungated register into a gated one clocked 0.85 ns earlier. Each branch, a
# gate's registers or the ungated ones, is brought to one arrival: the
# earliest at which every lane's port registers can be met, since the lanes
# are aligned to the registers that face them afterwards. A late branch loses
# delay buffers of its own, from the top, and an early one gains buffers
# ahead of its root.
source [file join [file dirname [info script]] lane_latency.tcl]

set block [ord::get_db_block]
set balance_tolerance 0.05
set ::balance_delay_master sg13g2_buf_16

# the drivers above a clock pin, from the pin up to the port
proc drivers_above {iterm} {
    set drivers {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_buf_* $master]} {
            lappend drivers $driver
            set net [[$driver findITerm A] getNet]
        } elseif {[string match sg13g2_slgcp_* $master]} {
            lappend drivers $driver
            set net [[$driver findITerm CLK] getNet]
        } else {
            break
        }
    }
    return $drivers
}

proc single_load {inst} {
    set loads 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} {
                    incr loads
                }
            }
        }
    }
    return [expr {$loads == 1}]
}

# branches of clk_core: each register under the first clock gate above it,
# the lanes apart
set members [dict create]
set paths [dict create]
set owners [dict create]
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set iterm [$inst findITerm CLK]
    set drivers [drivers_above $iterm]
    set branch ungated
    foreach driver $drivers {
        if {[string match sg13g2_slgcp_* [[$driver getMaster] getName]]} {
            set branch [$driver getName]
            break
        }
    }
    set names {}
    foreach driver $drivers {
        lappend names [$driver getName]
        dict set owners [$driver getName] $branch 1
    }
    dict lappend members $branch $pin
    dict lappend paths $branch $names
}
foreach cell [get_cells -filter "ref_name == vtx_lane"] {
    set inst [sta::sta_to_db_inst $cell]
    foreach driver [drivers_above [$inst findITerm clk_core]] {
        dict set owners [$driver getName] lane 1
    }
}

# how many of each branch's registers a driver is above
set above [dict create]
dict for {branch branch_paths} $paths {
    foreach path $branch_paths {
        foreach name $path {
            dict incr above "$name $branch"
        }
    }
}

# drivers above nearly all registers of each branch below them, and no
# lane, from the top down
proc whole_branches {name} {
    set branches [dict keys [dict get $::balance_owners $name]]
    if {[lsearch -exact $branches lane] >= 0} {
        return {}
    }
    foreach branch $branches {
        if {[dict get $::balance_above "$name $branch"] < 0.95 * [llength [dict get $::balance_members $branch]]} {
            return {}
        }
    }
    return $branches
}
set ::balance_owners $owners
set ::balance_above $above
set ::balance_members $members

proc branch_mean {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# the arrival to meet: the latest of the lanes' port registers with their
# clock pins as the tree left them, each at its target, and a pin driver
# that the alignment adds; or, once the lanes are aligned, the arrival of
# the registers that face them
if {[info exists ::gate_balance_target]} {
    set balance_target $::gate_balance_target
    unset ::gate_balance_target
} else {
    set lane_driver_delay 0.1
    set balance_target ""
    foreach cell [get_cells -filter "ref_name == vtx_lane"] {
        set lane [get_full_name $cell]
        set pin [get_pins $lane/clk_core]
        set reach [expr {[get_property $pin arrival_max_rise] + $lane_driver_delay \
            + [port_latency [get_property $pin slew_max_rise]] + [dict get $::lane_target $lane]}]
        if {$balance_target eq "" || $reach > $balance_target} {
            set balance_target $reach
        }
    }
}
puts [format "gate_balance: branches brought to %.3f ns" $balance_target]

proc branch_means {} {
    set means [dict create]
    dict for {branch pins} $::balance_members {
        dict set means $branch [branch_mean $pins]
    }
    return $means
}
set means [branch_means]
set before $means

# late branches: a single-load delay buffer comes out where every branch
# below it stays at or after the arrival to meet
set removable {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $owners $name] && [string match sg13g2_buf_* [[$inst getMaster] getName]]
        && [single_load $inst] && [llength [whole_branches $name]]} {
        lappend removable $name
    }
}
set removed 0
while {1} {
    set best ""
    set best_margin 0.07
    foreach name $removable {
        set margin ""
        foreach branch [whole_branches $name] {
            set late [expr {[dict get $means $branch] - $balance_target}]
            if {$margin eq "" || $late < $margin} {
                set margin $late
            }
        }
        if {$margin > $best_margin} {
            set best $name
            set best_margin $margin
        }
    }
    if {$best eq ""} {
        break
    }
    remove_buffers $best
    estimate_parasitics -placement
    set removable [lsearch -all -inline -exact -not $removable $best]
    incr removed
    set means [branch_means]
}

# early branches: delay buffers ahead of the highest driver that serves the
# branch alone
set added 0
dict for {branch pins} $members {
    set root ""
    foreach name [lreverse [lindex [dict get $paths $branch] 0]] {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [whole_branches $name] eq [list $branch]} {
            set root $inst
            break
        }
    }
    set mean [dict get $means $branch]
    while {$mean < $balance_target - $balance_tolerance && $root ne ""} {
        set input [expr {[string match sg13g2_slgcp_* [[$root getMaster] getName]] ? "CLK" : "A"}]
        lassign [$root getLocation] x y
        set dbu [$block getDbUnitsPerMicron]
        insert_buffer -buffer_cell $::balance_delay_master -load_pins [get_pins "[$root getName]/$input"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name gate_balance
        estimate_parasitics -placement
        incr added
        set mean [branch_mean $pins]
    }
    dict set means $branch $mean
}
dict for {branch mean} $means {
    puts [format "gate_balance: %s, %d registers, from %.3f to %.3f ns" \
        $branch [llength [dict get $members $branch]] [dict get $before $branch] $mean]
}
puts "gate_balance: $removed delay buffers taken out, $added added"
