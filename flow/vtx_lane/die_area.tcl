# the lane is square at 52% utilization, counted as standard cells and macros
# over the core once routed. the cells count as synthesized, without the
# buffers that ABC leaves and with every flip-flop at the area of its scan
# twin, plus 26% for the clock tree and timing repair, which is what they took
# in run L5:
#
#   side = sqrt((1.26 * cells + macros) / 0.52)
#
# rounded to the nearest whole number of sites and rows, which comes nearest
# to 52%
set utilization 0.52
set growth 1.26

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
set cell_count 0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[[lindex [get_lib_cells [$master getName]] 0] is_buffer]} {
        continue
    }
    incr cell_count
    set twin [$db findMaster [string map {sg13g2_df sg13g2_sdf} [$master getName]]]
    if {[$master isSequential] && $twin ne "NULL" && $twin ne $master} {
        incr flop_count
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# the side is a whole number of sites (0.48 um) and rows (3.78 um)
set step 30.24
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
set side [expr {round(sqrt($core_area) / $step) * $step}]

# the core starts on a site (0.48 um) and a row (3.78 um) of the die's own
# grid, which the tracks share, and the die stays square
set margin_x 11.52
set margin_y 11.34
set die [expr {$side + 2 * $margin_y}]

puts [format "lane: %d cells without buffers, %d flip-flops" $cell_count $flop_count]
puts [format "lane: cells %.0f um2 (scan), macros %.0f um2, core %.0f um2 at %.0f%%" \
    $cell_area $macro_area $core_area [expr {$utilization * 100}]]
puts [format "lane: core side %.2f um, die side %.2f um" $side $die]

set ::env(DIE_AREA) [list 0 0 $die $die]
set ::env(CORE_AREA) [list $margin_x $margin_y [expr {$margin_x + $side}] [expr {$margin_y + $side}]]
