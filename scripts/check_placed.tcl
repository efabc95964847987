set failures {}

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(LANE_CHECK_ODB)
set block [ord::get_db_block]

# constraints
# the SDC is read afresh, so that every name in it is looked up in the placed
# netlist
set ::clock_tree_built 0
utl::teeStringBegin
read_sdc $::env(LANE_CHECK_SDC)
set messages [utl::teeStringEnd]
foreach line [split $messages "\n"] {
    if {[string match "*not found*" $line]} {
        lappend failures "the SDC names an object that the netlist lacks: $line"
    }
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
if {$report ne ""} {
    lappend failures "check_setup is not clean: [lindex [split $report "\n"] 0]"
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro $name is off the manufacturing grid at ($x, $y)"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    foreach other [lrange $macros [expr {$i + 1}] end] {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [$other getName] overlap"
        }
    }
}
if {$::env(LANE_CHECK_LEGAL) && [catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# supplies
# at global placement the buffers that the placer's timing mode added are not
# yet joined to the supplies, which the flow's next stage does with the
# database's own connection rules, so those rules are applied here first. A
# cell that no rule reaches stays unconnected and fails.
if {!$::env(LANE_CHECK_LEGAL)} {
    global_connect
}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [$iterm getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    # cells off the rows of a global placement touch no rail yet, so there
    # the grid is checked alone, as in floorplanning
    set grid_args [expr {$::env(LANE_CHECK_LEGAL) ? {} : {-floorplanning}}]
    if {[catch {check_power_grid -net [$net getName] {*}$grid_args} message]} {
        lappend failures "check_power_grid on [$net getName]: $message"
    }
}

# placed timing, for the record
set slow [sta::find_scene slow]
set fast [sta::find_scene fast]
puts [format "placed: setup WNS %.3f ns, TNS %.2f ns at the slow corner, hold WNS %.3f ns at the fast corner" \
    [expr {[sta::worst_slack_scene $slow max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $slow max] * 1e9}] \
    [expr {[sta::worst_slack_scene $fast min] * 1e9}]]

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] placed-lane checks failed on $::env(LANE_CHECK_ODB)"
}
puts "placed-lane checks passed on $::env(LANE_CHECK_ODB)"
