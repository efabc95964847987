# SRAM clock pins
# The tree builder puts the SRAMs and the lanes on one macro tree and balances
# the SRAMs against the lanes' insertion delay, which clocked the queue's
# banks and their neighbours far from the registers that they exchange data
# with. The SRAMs' clock pins are therefore taken off the clock before the
# tree is built, and afterwards each is joined to the register tree.
set block [ord::get_db_block]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

if {![info exists ::sram_clock_nets]} {
    set ::sram_clock_nets [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $sram} {
            continue
        }
        set iterm [$inst findITerm A_CLK]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "sram_clock: [$inst getName]/A_CLK is not connected"
        }
        dict set ::sram_clock_nets [$inst getName] [$net getName]
        disconnect_pin [$net getName] [$inst getName]/A_CLK
    }
    if {[dict size $::sram_clock_nets] != 4} {
        error "sram_clock: [dict size $::sram_clock_nets] SRAMs found, expected 4"
    }
    puts "sram_clock: [dict keys $::sram_clock_nets] taken off the clock for the tree"
    return
}

# the branches are balanced first, so that each SRAM joins them at the
# arrivals they keep
source [file join [file dirname [info script]] gate_balance.tcl]

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# the clock port that a net is reached from through buffers alone, or
# nothing where a clock gate or another cell stands between them
proc ungated {net} {
    if {[dict exists $::ungated_nets [$net getName]]} {
        return [dict get $::ungated_nets [$net getName]]
    }
    set result ""
    if {[llength [$net getBTerms]]} {
        set result [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set driver [$iterm getInst]
            if {[string match sg13g2_buf_* [[$driver getMaster] getName]]} {
                set input [[$driver findITerm A] getNet]
                if {$input ne "NULL"} {
                    set result [ungated $input]
                }
            }
        }
    }
    dict set ::ungated_nets [$net getName] $result
    return $result
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            incr loads
        }
    }
    return $loads
}

# Each SRAM joins a net of its own clock, reached from the port through
# buffers alone and with room under the fanout limit of 8, within 500 um of
# its clock pin. Of those the net is taken whose arrival, with the buffer
# beside the pin, comes nearest 0.2 ns before the SRAM's capture registers.
# The nearest ungated leaf clocked the queue's banks 0.9 ns after their
# capture registers (run T12), which cost the read path that much and left
# the writes into the banks short of hold.
set ::ungated_nets [dict create]
set candidates {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [load_count $net] >= 8} {
        continue
    }
    set port [ungated $net]
    if {$port eq ""} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            lappend candidates [list $iterm $net $port]
            break
        }
    }
}

proc capture_arrival {inst} {
    set sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getInst] ne $inst && [[$sink getMTerm] getName] eq "D"} {
                set clock [get_pins [[$sink getInst] getName]/CLK]
                set sum [expr {$sum + [get_property $clock arrival_max_rise]}]
                incr count
            }
        }
    }
    if {$count == 0} {
        error "sram_clock: [$inst getName] has no capture registers"
    }
    return [expr {$sum / $count}]
}

set lead 0.2
set buffer_delay 0.15
set reach 500
dict for {name original} $::sram_clock_nets {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm A_CLK]
    lassign [pin_centre $clock_iterm] clock_x clock_y
    set root [ungated [$block findNet $original]]
    if {$root eq ""} {
        error "sram_clock: the clock net $original of $name is not reached from a port through buffers"
    }
    set target [expr {[capture_arrival $inst] - $lead}]
    set best ""
    set best_error 0
    set best_distance 0
    set dbu [$block getDbUnitsPerMicron]
    foreach candidate $candidates {
        lassign $candidate pin net port
        if {$port ne $root || [load_count $net] >= 8} {
            continue
        }
        lassign [pin_centre $pin] x y
        set distance [expr {(abs($x - $clock_x) + abs($y - $clock_y)) / double($dbu)}]
        if {$distance > $reach} {
            continue
        }
        set arrival [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] arrival_max_rise]
        set error [expr {abs($arrival + $buffer_delay - $target)}]
        if {$best eq "" || $error < $best_error - 0.02 || ($error < $best_error + 0.02 && $distance < $best_distance)} {
            set best $net
            set best_error $error
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "sram_clock: no clock net with room within $reach um of $name"
    }
    connect_pin [$best getName] $name/A_CLK
    estimate_parasitics -placement

    # a buffer beside the pin drives it, and the net's wire ends at that
    # buffer's input
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
        -location [list [expr {double($clock_x) / $dbu}] [expr {double($clock_y) / $dbu}]] \
        -buffer_name sram_clock
    estimate_parasitics -placement
    puts [format "sram_clock: %s/A_CLK joined to %s of %s, %.1f um away, at %.3f ns for a target of %.3f ns" \
        $name [$best getName] $root $best_distance \
        [get_property [get_pins $name/A_CLK] arrival_max_rise] $target]
}
unset ::sram_clock_nets
estimate_parasitics -placement
