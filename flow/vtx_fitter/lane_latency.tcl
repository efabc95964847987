set latency_file $::env(LANE_LATENCY_FILE)
if {![file readable $latency_file]} {
    error "lane_latency: $latency_file is missing"
}
# slow-corner latency of the port registers against the transition at the
# lane's clock pin, in rising order of transition
set ::latency_table {}
set handle [open $latency_file]
foreach line [split [read $handle] "\n"] {
    if {[lindex $line 0] eq "slow"} {
        lassign $line corner transition mean
        if {![string is double -strict $transition] || ![string is double -strict $mean]} {
            error "lane_latency: unreadable line in $latency_file: $line"
        }
        lappend ::latency_table [list $transition $mean]
    }
}
close $handle
set ::latency_table [lsort -real -index 0 $::latency_table]
if {[llength $::latency_table] < 2} {
    error "lane_latency: fewer than two slow-corner rows in $latency_file"
}

# linear between the rows, and along the last segment beyond them
proc port_latency {transition} {
    set rows $::latency_table
    set index 1
    while {$index < [llength $rows] - 1 && $transition > [lindex $rows $index 0]} {
        incr index
    }
    lassign [lindex $rows [expr {$index - 1}]] low_transition low_latency
    lassign [lindex $rows $index] high_transition high_latency
    set fraction [expr {($transition - $low_transition) / ($high_transition - $low_transition)}]
    return [expr {$low_latency + $fraction * ($high_latency - $low_latency)}]
}

# Each lane is placed early by the drift that its gap showed from the tree
# step, on placement estimates, to the first extraction of the routed top,
# so that it lands on the top's registers once routed.
set ::lane_target [dict create]
foreach cell [get_cells -filter "ref_name == vtx_lane"] {
    dict set ::lane_target [get_full_name $cell] 0.0
}
# On the extracted wires the ECO aims each lane at the offset that flat
# timing showed against its own measure of the gap.
set target_setting LANE_CLOCK_DRIFT
if {[info exists ::lane_clock_extracted] && $::lane_clock_extracted} {
    set target_setting LANE_CLOCK_FLAT_OFFSET
}
if {[info exists ::env($target_setting)]} {
    foreach {lane offset} $::env($target_setting) {
        if {![dict exists $::lane_target $lane] || ![string is double -strict $offset]} {
            error "lane_latency: $target_setting names $lane $offset"
        }
        dict set ::lane_target $lane $offset
    }
}
