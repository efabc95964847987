# SRAM clock pins
# The tree builder puts the SRAMs and the lanes on one macro tree and balances
# the SRAMs against the lanes' insertion delay, which clocked the queue's
# banks and their neighbours far from the registers that they exchange data
# with. The SRAMs' clock pins are therefore taken off the clock before the
# tree is built, and afterwards each is joined to an ungated leaf net of the
# register tree beside it.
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

# the capture registers are gated, so each SRAM joins an ungated leaf net of
# its own clock, with room under the fanout limit of 8, of the register
# nearest its clock pin
set ::ungated_nets [dict create]
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match *gcp* [$master getName]]} {
        continue
    }
    foreach pin [$inst getITerms] {
        if {![$pin isClocked] || [$pin getNet] eq "NULL"} {
            continue
        }
        set net [$pin getNet]
        if {[$net getSigType] eq "CLOCK" && [load_count $net] < 8} {
            set port [ungated $net]
            if {$port ne ""} {
                lappend candidates [list $pin $net $port]
            }
        }
    }
}

dict for {name original} $::sram_clock_nets {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm A_CLK]
    lassign [pin_centre $clock_iterm] clock_x clock_y
    set root [ungated [$block findNet $original]]
    if {$root eq ""} {
        error "sram_clock: the clock net $original of $name is not reached from a port through buffers"
    }
    set best ""
    set best_distance 0
    foreach candidate $candidates {
        lassign $candidate pin net port
        if {$port ne $root || [load_count $net] >= 8} {
            continue
        }
        lassign [pin_centre $pin] x y
        set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "sram_clock: no ungated leaf net with room for $name"
    }
    connect_pin [$best getName] $name/A_CLK
    estimate_parasitics -placement

    # the leaf can stand a few hundred um away, so a buffer beside the pin
    # drives it and the leaf's wire ends at that buffer's input
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/A_CLK] \
        -location [list [expr {double($clock_x) / $dbu}] [expr {double($clock_y) / $dbu}]] \
        -buffer_name sram_clock
    puts [format "sram_clock: %s/A_CLK joined to %s of %s, %.1f um from a register that it clocks" \
        $name [$best getName] $root [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
unset ::sram_clock_nets
estimate_parasitics -placement
