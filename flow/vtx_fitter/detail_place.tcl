# The north band's region holds the stream registers during global placement
# only. The legalizer treats every region as a fence that keeps all other
# cells out, so it pushed the long-wire repeaters and the clock buffers of
# those registers out of the column into the band's entry (run T18: 86
# repeaters, 28 clock buffers and 27 dummy loads over the last 105 um before
# the column), where global routing did not converge. The registers are placed
# by now, so the region is removed before the first legalization (run T19:
# converged after 8 extra iterations).
set block [ord::get_db_block]
set region [$block findRegion north_band]
if {$region eq "NULL"} {
    error "detail_place: no region north_band in the placed design"
}
set members [llength [$region getRegionInsts]]
foreach group [$block getGroups] {
    if {[$group getName] eq "north_band"} {
        odb::dbGroup_destroy $group
    }
}
odb::dbRegion_destroy $region
puts "detail_place: region north_band removed from its $members stream registers"
