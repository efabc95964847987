source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# corner parasitics of the routed database, from their own session
# They are read ahead of the constraints, which pick the register that the
# port budgets count from by its clock arrival. Picked on unextracted wires,
# it put the lane's ECO 0.034 ns above sign-off on a cfg_ input path (L7).
read_spef -corner slow $::env(RESULTS_DIR)/6_0_eco_slow.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_0_eco_fast.spef
set ::clock_tree_built 1
read_sdc $::env(FLOW_CTS_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3

# judgement of the round
# each round starts from the routed database of the round before and its
# extracted wires, and the rounds end once every margin is met. The margins
# are those of the specification: setup +0.10 ns at slow, hold +0.05 ns at
# fast, data slew within the SDC's limit and no net over 80% of its driver's
# capacitance limit.
set round $::env(ECO_ROUND)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
# the timer's fanout count crashes on these databases (signal 11 in
# CheckFanouts), so fanout is left to sign-off, which does not count the
# antenna diodes that make up every load over 8 on the routed lane
source [file join [file dirname [info script]] capacitance_ratio.tcl]
source [file join [file dirname [info script]] eco_sizing.tcl]
lassign [electrical_state] slew capacitance worst_ratio
set margin [expr {min($setup - 0.10, $hold - 0.05)}]
set summary [format "round %d: setup %.3f ns, hold %.3f ns, slew %d, capacitance over 80%% %d (worst %.3f)" \
    $round $setup $hold $slew $capacitance $worst_ratio]
puts "eco: $summary"
set handle [open $::env(REPORTS_DIR)/6_0_eco_rounds.txt a]
puts $handle $summary
close $handle
set handle [open $::env(REPORTS_DIR)/6_0_eco_scores.txt a]
puts $handle [format "%d %d %.4f" $round [expr {$slew + $capacitance}] $margin]
close $handle
if {$margin >= 0 && $slew == 0 && $capacitance == 0} {
    puts "eco: clean, nothing to repair"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    close [open $::env(RESULTS_DIR)/6_0_eco_clean w]
    exit 0
}

# the last round judges the edits of the one before and changes nothing
if {[info exists ::env(ECO_JUDGE_ROUND)] && $round == $::env(ECO_JUDGE_ROUND)} {
    puts "eco: round $round judges the last edits and leaves them as they are"
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    exit 0
}

# connectivity before repair
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        set names {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend names "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}

remove_fillers
set before [net_pins $block]

# repair against the extracted wires
# A net that the repair creates has no extracted wire, so the timer sees it
# without load. Buffers chosen that way on the lane's long operand nets came
# out up to 1 ns slower once routed, and each round ended worse than it began
# (run L5). Setup is therefore repaired by sizing and pin swaps alone, and
# electrical limits by sizing up the drivers, which keeps every routed wire.
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# hold at the bank inputs
# The hold repair counted a bank input as met, and changed nothing, where the
# extraction had it missing hold (run L6: A_DIN[35] of bank 0 at -0.022 ns in
# rounds 2 to 5). Such a pin gets a delay cell beside its driver, where its
# setup slack leaves room for it. The cells are inserted after the
# incremental global route has started, since a net created before it got no
# route (run L6: nine open nets at the bank's pins).
set late {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 100 -endpoint_path_count 1 -slack_max 0.05] {
    lappend late [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
}
set delayed 0
foreach {name slack} $late {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        continue
    }
    set master [[ord::get_db] findMaster [get_property [get_cells -of_objects $pin] ref_name]]
    if {![$master isBlock] || [get_property $pin slack_max] < 1.0} {
        continue
    }
    set net [get_nets -of_objects $pin]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    lassign [$driver getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set name_stem "eco_hold_$::env(ECO_ROUND)_$delayed"
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins [list $pin] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $name_stem -net_name ${name_stem}_net
    puts [format "eco: %s at %.3f ns hold gets a delay cell" $name $slack]
    incr delayed
}

set ::drive_nets {}
if {($slew > 0 || $capacitance > 0) && $::env(ECO_ELECTRICAL)} {
    repair_electrical_by_sizing
}
repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing_helper -hold -hold_margin 0.08

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# nets whose pins changed, moved or were resized lose their wires
set after [net_pins $block]
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# detailed routing of the touched nets, antenna repair as in the flow
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -or_seed $::env(OR_SEED) -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

# the extraction of the next round replaces the wire loads set above
foreach net $::drive_nets {
    set_load 0 [get_nets $net]
}

# fill, supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
