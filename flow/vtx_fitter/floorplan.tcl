set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc microns {value} {
    return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc find_macro {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $master matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

# lanes
# A lane's ports lie on its east edge, in its southern half. Mirrored and
# turned as below, all four port windows face the column beside the gap.
set lane_master [[ord::get_db] findMaster vtx_lane]
set lane_width [$lane_master getWidth]
set lane_height [$lane_master getHeight]
set gap [microns 20.16]
set west [$core xMin]
set east [expr {[$core xMax] - $lane_width}]
set south [expr {[$core yMin] + [microns 80.64]}]
set north [expr {$south + $lane_height + $gap}]

foreach {name orient x y} [list \
    u_lane0 R0   $west $north \
    u_lane1 MX   $west $south \
    u_lane2 MY   $east $north \
    u_lane3 R180 $east $south] {
    set inst [find_macro $name vtx_lane]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

set column_west [expr {$west + $lane_width}]
set column_east $east

# SRAMs
# the macro has all its signal pins on its bottom edge, which faces east at
# R90 and west at R270. Each pair thus faces the column's centre line, with
# its logic between the two. The queue pair hangs from the top of the north
# lanes and the reorder-buffer pair stands on the bottom of the south lanes.
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set sram_master [[ord::get_db] findMaster $sram]
set sram_width [$sram_master getHeight]
set sram_height [$sram_master getWidth]
set channel [microns 20.16]
set sram_west [expr {$column_west + $channel}]
set sram_east [expr {$column_east - $channel - $sram_width}]
set queue_y [expr {$north + $lane_height - $sram_height}]

foreach {pattern orient x y} [list \
    *u_queue_bank0* R90  $sram_west $queue_y \
    *u_queue_bank1* R270 $sram_east $queue_y \
    *u_rob_bank0*   R90  $sram_west $south \
    *u_rob_bank1*   R270 $sram_east $south] {
    set inst [find_macro $pattern $sram]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
}

# keep-outs
# rows stay one row height clear of a macro's sides and 10.08 um clear of
# its top and bottom, which also empties the gap between the lane rows.
cut_rows -halo_width_x 3.78 -halo_width_y 10.08

# pin edges of the SRAMs
# 10.08 um along each pin edge stay free of cells, so that the 350 Metal2
# pins escape over empty rows.
set strip [microns 10.08]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
        odb::dbBlockage_create $block [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]
    } else {
        odb::dbBlockage_create $block [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]
    }
}

# channels between the lanes and the queue's banks
# the 20 um between a lane and a turned SRAM is a plain channel. A cell there
# reaches the column only around the macros, which block the routing layers
# beside it, and the header decode placed beside the queue's banks overflowed
# global routing (run T4). The short rows that cut_rows left in those two
# channels are removed; a placement blockage would do the same, but the placer
# counts every blockage against the north band's fence as well. The channels
# beside the reorder buffer keep their rows: the pass-through registers that
# the placer puts there routed clean in run T3, and without the rows they
# crowded the channels' south mouth, where the pass-through turns east along
# the south band (run T5).
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram || ![string match *u_queue_bank* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R90"} {
        lappend channels [list [expr {$west + $lane_width}] [$box yMin] [$box xMin] [$box yMax]]
    } else {
        lappend channels [list [$box xMax] [$box yMin] $east [$box yMax]]
    }
}
set removed 0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach channel $channels {
        lassign $channel x_min y_min x_max y_max
        if {[$row_box xMin] >= $x_min && [$row_box xMax] <= $x_max
            && [$row_box yMin] >= $y_min && [$row_box yMax] <= $y_max} {
            odb::dbRow_destroy $row
            incr removed
            break
        }
    }
}
puts "floorplan: $removed rows removed from the channels beside the queue's banks"
if {$removed == 0} {
    error "floorplan: no row found in the channels beside the queue's banks"
}

# TopMetal1 over the lane columns
# the lanes' TopMetal1 straps are their supply pins, so the top's grid stays
# off that layer over both lane columns, the gap included.
set top_metal1 [[ord::get_db_tech] findLayer TopMetal1]
foreach x [list $west $east] {
    odb::dbObstruction_create $block $top_metal1 $x $south [expr {$x + $lane_width}] [expr {$north + $lane_height}]
}

# stream registers
# the input unit and the output stage keep their registers where the north
# band crosses the column. Each stream then runs straight along the band, and
# their other nets stay inside the column, so that no wire or buffer of theirs
# lies over a lane. Left free, the output stage settles halfway between the
# reorder buffer and its pins, and repair puts its buffers over the lanes.
# The region holds them during global placement and is removed before
# legalization (detail_place.tcl).
set region [odb::dbRegion_create $block north_band]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $column_west [expr {$north + $lane_height}] $column_east [$core yMax]
set group [odb::dbGroup_create $region north_band]
foreach inst [$block getInsts] {
    if {[string match u_cand_input.* [$inst getName]] \
        || [string match u_reorder_buffer.u_fit_output.* [$inst getName]]} {
        $region addInst $inst
        $group addInst $inst
    }
}

puts [format "floorplan: column from %.2f to %.2f um, %d stream registers in the north band" \
    [expr {$column_west / double($dbu)}] [expr {$column_east / double($dbu)}] \
    [llength [$region getRegionInsts]]]
