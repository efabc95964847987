# SRAM clock pins
# The tree builder puts the SRAMs and the lanes on one macro tree and balances
# the SRAMs against the lanes' insertion delay, which clocked the queue's
# banks and their neighbours far from the registers that they exchange data
# with. The SRAMs' clock pins are therefore taken off the clock before the
# tree is built, and afterwards each is joined to the leaf net that clocks the
# capture register nearest its clock pin that has room under the fanout
# limit of 8.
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
        $iterm disconnect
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

dict for {name original} $::sram_clock_nets {
    set inst [$block findInst $name]
    set clock_iterm [$inst findITerm A_CLK]
    lassign [pin_centre $clock_iterm] clock_x clock_y

    # capture registers behind the read data pins
    set best ""
    set best_distance 0
    foreach iterm [$inst getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        foreach load [[$iterm getNet] getITerms] {
            set register [$load getInst]
            if {$register eq $inst || ![[$register getMaster] isSequential]} {
                continue
            }
            foreach pin [$register getITerms] {
                if {![$pin isClocked] || [$pin getNet] eq "NULL"} {
                    continue
                }
                set loads 0
                foreach other [[$pin getNet] getITerms] {
                    if {[$other isInputSignal] || [$other isClocked]} {
                        incr loads
                    }
                }
                if {$loads >= 8} {
                    continue
                }
                lassign [pin_centre $pin] x y
                set distance [expr {abs($x - $clock_x) + abs($y - $clock_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$pin getNet]
                    set best_distance $distance
                }
            }
        }
    }
    if {$best eq ""} {
        error "sram_clock: no capture register behind $name on a leaf net with room"
    }
    $clock_iterm connect $best
    puts [format "sram_clock: %s/A_CLK joined to %s, %.1f um from its nearest capture register" \
        $name [$best getName] [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}
unset ::sram_clock_nets
