set failures {}
foreach variable {TOP_LAYOUT_ODB TOP_LAYOUT_LANE_ODB} {
    if {![file exists $::env($variable)]} {
        puts "FAIL: $variable names no file: $::env($variable)"
        lappend failures $variable
    }
}
if {[llength $failures] > 0} {
    error "top layout: [join $failures { and }] missing"
}

read_db $::env(TOP_LAYOUT_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist

proc um {value} {
    return [format %.2f [expr {$value / double($::dbu)}]]
}

proc area_of {master} {
    return [expr {double([$master getWidth]) * [$master getHeight]}]
}

# lanes and column macros
set lanes {}
foreach name {u_lane0 u_lane1 u_lane2 u_lane3} {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vtx_lane"} {
        lappend failures "no vtx_lane instance $name"
    } else {
        lappend lanes $inst
    }
}
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram} {
        lappend macros $inst
    }
}
if {[llength $macros] != 4} {
    lappend failures "the column holds [llength $macros] $sram, not 4"
}
if {[llength $lanes] != 4} {
    foreach failure $failures {
        puts "FAIL: $failure"
    }
    error "top layout: the lanes of $::env(TOP_LAYOUT_ODB) are incomplete"
}

# lane utilization
# the lane core was sized for 52% with the clock tree and repair in, and the
# lane's own floorplan check allows 47% to 53%
set lane_db [odb::dbDatabase_create]
odb::read_db $lane_db $::env(TOP_LAYOUT_LANE_ODB)
set lane_block [[$lane_db getChip] getBlock]
set lane_die [$lane_block getDieArea]
set lane_core [$lane_block getCoreArea]
set cell_area 0.0
set macro_area 0.0
foreach inst [$lane_block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_of $master]}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + [area_of $master]}]
    }
}
set lane_utilization [expr {100 * ($cell_area + $macro_area) / ([$lane_core dx] * double([$lane_core dy]))}]
set lane_master [[lindex $lanes 0] getMaster]
if {[$lane_die dx] != [$lane_master getWidth] || [$lane_die dy] != [$lane_master getHeight]} {
    lappend failures "the lane database is [um [$lane_die dx]] x [um [$lane_die dy]] um, the top's vtx_lane\
        [um [$lane_master getWidth]] x [um [$lane_master getHeight]] um"
}
foreach lane $lanes {
    puts [format "lanes: %s (%s), core %s x %s um, cells %.0f um2, macros %.0f um2, utilization %.2f%%, planned 52%%" \
        [$lane getName] [$lane getOrient] [um [$lane_core dx]] [um [$lane_core dy]] \
        [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] $lane_utilization]
}
if {$lane_utilization < 47 || $lane_utilization > 53} {
    lappend failures [format "lane utilization %.2f%% lies outside 47%% to 53%%" $lane_utilization]
}

# column utilization
# cells by their centre and the SRAMs, over the core height between the lane
# columns, as the placement report counts it
set column_west [[[$block findInst u_lane0] getBBox] xMax]
set column_east [[[$block findInst u_lane2] getBBox] xMin]
set column_area [expr {double($column_east - $column_west) * [$core dy]}]
set column_cells 0.0
set column_macros 0.0
set outside 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "vtx_lane" || [$master isFiller]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$master isBlock]} {
        set column_macros [expr {$column_macros + [area_of $master]}]
    } elseif {$x >= $column_west && $x <= $column_east} {
        set column_cells [expr {$column_cells + [area_of $master]}]
    } else {
        incr outside
    }
}
puts [format "column: %s x %s um, cells %.0f um2, SRAMs %.0f um2, utilization %.1f%%, %d cells outside" \
    [um [expr {$column_east - $column_west}]] [um [$core dy]] \
    [expr {$column_cells / $dbu / $dbu}] [expr {$column_macros / $dbu / $dbu}] \
    [expr {100 * ($column_cells + $column_macros) / $column_area}] $outside]

# channels
# each lane side against the nearest lane or SRAM that faces it, or else the
# die edge. Only a channel between two lanes has a limit.
set limit [expr {round(40.0 * $dbu)}]
set obstacles [concat $lanes $macros]
set reported {}
foreach lane $lanes {
    set box [$lane getBBox]
    foreach side {west east south north} {
        set nearest ""
        switch $side {
            west  {set width [expr {[$box xMin] - [$die xMin]}]}
            east  {set width [expr {[$die xMax] - [$box xMax]}]}
            south {set width [expr {[$box yMin] - [$die yMin]}]}
            north {set width [expr {[$die yMax] - [$box yMax]}]}
        }
        foreach other $obstacles {
            if {$other eq $lane} {
                continue
            }
            set other_box [$other getBBox]
            set along_x [expr {min([$box xMax], [$other_box xMax]) - max([$box xMin], [$other_box xMin])}]
            set along_y [expr {min([$box yMax], [$other_box yMax]) - max([$box yMin], [$other_box yMin])}]
            if {$along_x > 0 && $along_y > 0} {
                lappend failures "[$lane getName] overlaps [$other getName]"
                continue
            }
            switch $side {
                west  {set gap [expr {$along_y > 0 ? [$box xMin] - [$other_box xMax] : -1}]}
                east  {set gap [expr {$along_y > 0 ? [$other_box xMin] - [$box xMax] : -1}]}
                south {set gap [expr {$along_x > 0 ? [$box yMin] - [$other_box yMax] : -1}]}
                north {set gap [expr {$along_x > 0 ? [$other_box yMin] - [$box yMax] : -1}]}
            }
            if {$gap >= 0 && $gap < $width} {
                set width $gap
                set nearest $other
            }
        }
        if {$nearest eq ""} {
            puts "channels: [$lane getName] $side, [um $width] um to the die edge"
            continue
        }
        set pair [lsort [list [$lane getName] [$nearest getName]]]
        if {$pair in $reported} {
            continue
        }
        lappend reported $pair
        puts "channels: [$lane getName] $side, [um $width] um to [$nearest getName]"
        if {[[$nearest getMaster] getName] eq "vtx_lane" && $width > $limit} {
            lappend failures "the channel between [$lane getName] and [$nearest getName] is [um $width] um, over 40 um"
        }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "[$lane getName] lies outside the core"
    }
}

# pin edges
set groups {
    west  {cand_* pass_in*}
    east  {fit_* pass_out*}
    south {reg_* clk_* rst_* scan_* test_mode}
}
set counts [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set type [[$bterm getNet] getSigType]
    set shapes 0
    foreach bpin [$bterm getBPins] {
        incr shapes [llength [$bpin getBoxes]]
    }
    if {$shapes == 0} {
        lappend failures "pin $name has no shape"
    }
    foreach bpin [$bterm getBPins] {
        foreach pin_box [$bpin getBoxes] {
            if {[$pin_box xMin] == [$die xMin]} {
                set edge west
            } elseif {[$pin_box xMax] == [$die xMax]} {
                set edge east
            } elseif {[$pin_box yMin] == [$die yMin]} {
                set edge south
            } elseif {[$pin_box yMax] == [$die yMax]} {
                set edge north
            } else {
                lappend failures "pin $name lies off the die edge"
                continue
            }
            if {$type in {POWER GROUND}} {
                dict set supplies $name $edge 1
                continue
            }
            set expected ""
            dict for {group_edge patterns} $groups {
                foreach pattern $patterns {
                    if {[string match $pattern $name]} {
                        set expected $group_edge
                        dict incr counts "$group_edge $pattern"
                    }
                }
            }
            if {$expected eq ""} {
                lappend failures "pin $name belongs to no edge"
            } elseif {$edge ne $expected} {
                lappend failures "pin $name lies on the $edge edge, not the $expected edge"
            }
        }
    }
}
dict for {edge patterns} $groups {
    set line {}
    foreach pattern $patterns {
        set count [expr {[dict exists $counts "$edge $pattern"] ? [dict get $counts "$edge $pattern"] : 0}]
        if {$count == 0} {
            lappend failures "no pin matches $pattern"
        }
        lappend line "$pattern $count"
    }
    puts "pins: $edge, [join $line {, }]"
}

# supply pins, fed from both ends of the straps
foreach net {VDD VSS} {
    foreach edge {west east} {
        if {![dict exists $supplies $net $edge]} {
            lappend failures "supply $net has no pin on the $edge edge"
        }
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] top layout checks failed on $::env(TOP_LAYOUT_ODB)"
}
puts "top layout checks passed on $::env(TOP_LAYOUT_ODB)"
