set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_CHECK_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# utilization
# the core is sized for 52% once the clock tree and timing repair have added
# 26% to the synthesized cells, which alone fill 44% of it. placement has
# added part of that, so the placed lane lies between 44% and 53%.
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $utilization]
if {$utilization < 44 || $utilization > 53} {
    lappend failures [format "utilization %.1f%% lies outside 44%% to 53%%" $utilization]
}
if {[$die dx] != [$die dy] || [$core dx] != [$core dy]} {
    lappend failures "die or core is not square"
}

# banks
set banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_512x64_c2_bm_bist"} {
        foreach name {u_bank0 u_bank1} {
            if {[string match "*$name*" [$inst getName]]} {
                dict set banks $name $inst
            }
        }
    }
}
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach {name orient} {u_bank0 R0 u_bank1 MX} {
    if {![dict exists $banks $name]} {
        lappend failures "bank $name is missing"
        continue
    }
    set inst [dict get $banks $name]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
        lappend failures "bank $name is [$inst getOrient], not $orient"
    }
    if {[$box xMin] != [$core xMin]} {
        lappend failures "bank $name is not flush with the west edge of the core"
    }
    if {($name eq "u_bank0" && [$box yMax] != [$core yMax])
        || ($name eq "u_bank1" && [$box yMin] != [$core yMin])} {
        lappend failures "bank $name is not flush with its own edge of the core"
    }

    # the pin edge faces the middle of the lane when every signal pin lies on
    # the edge nearer to it
    set near [expr {abs([$box yMin] - $core_middle) < abs([$box yMax] - $core_middle) ? [$box yMin] : [$box yMax]}]
    set far [expr {$near == [$box yMin] ? [$box yMax] : [$box yMin]}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [[$iterm getBBox] yCenter]
        if {abs($pin - $near) > abs($pin - $far)} {
            lappend failures "bank $name has pin [[$iterm getMTerm] getName] on the edge away from the lane centre"
            break
        }
    }

    # keep-outs: a placement blockage along the pin edge, no row under or
    # against the bank, and no cell in the blockage
    set band {}
    foreach blockage [$block getBlockages] {
        set extent [$blockage getBBox]
        if {[$blockage isSoft] || [$extent xMin] > [$box xMin] || [$extent xMax] < [$box xMax]} {
            continue
        }
        if {[$extent yMin] == $near || [$extent yMax] == $near} {
            set band $extent
        }
    }
    if {$band eq ""} {
        lappend failures "bank $name has no keep-out along its pin edge"
    }
    set rows 0
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] <= [$box xMax] && [$row_box xMax] >= [$box xMin]
            && [$row_box yMin] <= [$box yMax] && [$row_box yMax] >= [$box yMin]} {
            incr rows
        }
    }
    if {$rows > 0} {
        lappend failures "$rows rows reach bank $name"
    }
    # a global placement may still overlap the keep-out, which legalization
    # clears, so cells in it count only once they are on their rows
    set intruders 0
    foreach cell [$block getInsts] {
        if {$band eq "" || [[$cell getMaster] isBlock] || !$::env(LANE_CHECK_LEGAL)} {
            continue
        }
        set cell_box [$cell getBBox]
        if {[$cell_box xMin] < [$band xMax] && [$cell_box xMax] > [$band xMin]
            && [$cell_box yMin] < [$band yMax] && [$cell_box yMax] > [$band yMin]} {
            incr intruders
        }
    }
    if {$intruders > 0} {
        lappend failures "$intruders cells lie in the keep-out of bank $name"
    }
}

# signal pins: east edge, southern half, Metal3 or Metal5
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] == 0} {
        lappend failures "pin [$bterm getName] is not placed"
    }
    foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {$layer ni {Metal3 Metal5}
                || [$box xMax] != [$die xMax]
                || [$box yMax] > ([$die yMin] + [$die yMax]) / 2} {
                lappend failures [format "pin %s on %s at (%.2f, %.2f) is not on the southern half of the east edge on Metal3 or Metal5" \
                    [$bterm getName] $layer [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
            }
        }
    }
}

# routing layers and supply pins
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
    lappend failures "the flow routes signals up to $::env(MAX_ROUTING_LAYER), not Metal5"
}
if {[$block getMaxRoutingLayer] != [[$tech findLayer Metal5] getRoutingLevel]} {
    lappend failures "the database routes signals up to routing level [$block getMaxRoutingLayer], not Metal5"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set count 0
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                incr count
                if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                    lappend failures "supply pin of [$net getName] on [[$box getTechLayer] getName], not TopMetal1"
                }
            }
        }
    }
    if {$count == 0} {
        lappend failures "supply net [$net getName] has no pins"
    }
}

# scan chains
# placement may have buffered the scan nets, so a chain is traced through
# buffers from each scan input to the next scan data pin
proc reach {net pin} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set cell [lindex [get_lib_cells [[$inst getMaster] getName]] 0]
        if {$cell ne "" && [$cell is_buffer]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reach [$output getNet] $pin]
                }
            }
        } elseif {[[$iterm getMTerm] getName] eq $pin} {
            lappend found [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*\]} [$bterm getName]]} {
            lappend found [list port $bterm]
        }
    }
    return $found
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        lappend scan_flops $inst
    }
}
set lengths {}
set chained 0
for {set chain 0} {$chain < 4} {incr chain} {
    set input [$block findBTerm "scan_in\[$chain\]"]
    if {$input eq "NULL"} {
        lappend failures "scan_in\[$chain\] is missing"
        continue
    }
    set net [$input getNet]
    set length 0
    set last ""
    while {1} {
        set stops [reach $net SCD]
        if {[llength $stops] != 1} {
            lappend failures "chain $chain forks or ends after $length flip-flops ([llength $stops] successors)"
            break
        }
        lassign [lindex $stops 0] kind stop
        if {$kind eq "port"} {
            if {[$stop getName] ne "scan_out\[$chain\]"} {
                lappend failures "chain $chain ends on [$stop getName]"
            }
            break
        }
        set last [$stop getInst]
        incr length
        if {$length > [llength $scan_flops]} {
            lappend failures "chain $chain loops"
            break
        }
        set net [[$last findITerm Q] getNet]
    }
    lappend lengths $length
    incr chained $length
    if {$last ne "" && [regexp {(^|\.)stage1(\[[0-9]+\])?\$} [$last getName]]} {
        lappend failures "chain $chain ends on the synchronizer stage [$last getName]"
    }
}
puts "floorplan: scan chains of [join $lengths {, }] flip-flops, [llength $scan_flops] scan flip-flops in all"
if {$chained != [llength $scan_flops]} {
    lappend failures "the chains hold $chained of [llength $scan_flops] scan flip-flops"
}
if {[llength $lengths] == 4 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    lappend failures "the chains are not balanced: [join $lengths {, }]"
}
set enables {}
foreach stop [reach [[$block findBTerm scan_en] getNet] SCE] {
    lappend enables [lindex $stop 1]
}
foreach inst $scan_flops {
    if {[$inst findITerm SCE] ni $enables} {
        lappend failures "scan enable of [$inst getName] does not come from scan_en"
        break
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && [$inst findITerm SCE] eq "NULL"} {
        lappend failures "flip-flop [$inst getName] ([$master getName]) is not a scan flip-flop"
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] floorplan and scan checks failed on $::env(LANE_CHECK_ODB)"
}
puts "floorplan and scan checks passed on $::env(LANE_CHECK_ODB)"
