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
report_checks -path_delay max -group_path_count 5 -format end -digits 3
report_checks -path_delay max -fields {slew cap fanout} -digits 3

# nets that the extraction sees open
# The router can join a branch to its net through a pin shape alone, which
# the extraction does not follow, so a load is left without parasitics (run
# T6). Such nets are routed again.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set partial {}
set in_partial 0
foreach line [split $annotation "\n"] {
    if {[string match "Found * partially unannotated drivers." $line]} {
        set in_partial 1
    } elseif {[string match "Found *" $line]} {
        set in_partial 0
    } elseif {$in_partial && [regexp {^ (\S+)$} $line -> driver]} {
        lappend partial [[sta::sta_to_db_net [get_nets -of_objects [get_pins $driver]]] getName]
    }
}
puts "eco: [llength $partial] nets partly extracted: $partial"

# lane clocks on the extracted wires
set ::lane_clock_extracted 1
set ::lane_clock_check_only 1
source $::env(LANE_CLOCK_TCL)
set lane_gap 0.0
dict for {lane gap} $::lane_clock_gap {
    set error [expr {$gap - [dict get $::lane_target $lane]}]
    if {abs($error) > abs($lane_gap)} {
        set lane_gap $error
    }
}

# judgement of the round
# the margins are the specification's: setup +0.10 ns at slow, hold +0.05 ns
# at fast, data slew within the SDC's limit, no net over 80% of its driver's
# capacitance limit, and each lane's port registers within 0.04 ns of the
# top's, which leaves room under the boundary goal of 0.05 ns
set round $::env(ECO_ROUND)
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
source [file join [file dirname [info script]] .. common capacitance_ratio.tcl]
source [file join [file dirname [info script]] .. common eco_sizing.tcl]
lassign [electrical_state] slew capacitance worst_ratio
set margin [expr {min($setup - 0.10, $hold - 0.05, 0.04 - abs($lane_gap))}]
set summary [format "round %d: setup %.3f ns, hold %.3f ns, slew %d, capacitance over 80%% %d (worst %.3f), lane clock gap %.3f ns, partly extracted nets %d" \
    $round $setup $hold $slew $capacitance $worst_ratio $lane_gap [llength $partial]]
puts "eco: $summary"
set handle [open $::env(REPORTS_DIR)/6_0_eco_rounds.txt a]
puts $handle $summary
close $handle
set handle [open $::env(REPORTS_DIR)/6_0_eco_scores.txt a]
puts $handle [format "%d %d %.4f" $round [expr {$slew + $capacitance + [llength $partial]}] $margin]
close $handle
if {$margin >= 0 && $slew == 0 && $capacitance == 0 && [llength $partial] == 0} {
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

# state before the repair
remove_fillers
set pins_before [dict create]
foreach net [$block getNets] {
    set names {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend names "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins_before [$net getName] [lsort $names]
}
set masters_before [dict create]
foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [[$inst getMaster] getName]
}

# strong buffers behind gates that cannot be sized up
# A failing path can run through a gate with no larger size that drives a
# long routed net (an sg13g2_nand3_1 into 0.17 pF with a 2.4 ns edge in T8).
# An sg13g2_buf_8 beside the gate takes over the net's loads, so the gate
# drives a few microns only.
proc buffer_weak_drivers {} {
    set registers [dict create]
    foreach cell [all_registers -cells] {
        dict set registers [get_full_name $cell] 1
    }
    set drivers [dict create]
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.05] {
        foreach point [get_property $path_end points] {
            set pin [get_property $point pin]
            if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < 0.6} {
                continue
            }
            set cell [get_cells -quiet -of_objects $pin]
            if {[llength $cell] != 1 || [dict exists $registers [get_full_name $cell]]} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![string match sg13g2_* $master] || [regexp {^sg13g2_(buf|inv|dlygate|clkbuf)} $master]} {
                continue
            }
            if {[next_size $master] ne ""} {
                continue
            }
            dict set drivers [get_full_name $pin] 1
        }
    }
    set count 0
    foreach name [dict keys $drivers] {
        incr count [buffer_net $name "eco_drive_$::env(ECO_ROUND)_$count"]
    }
    return $count
}

# repair against the extracted wires
# Lane clock buffers stand beside the lane pins, where the new net is a few
# microns long, so the extraction of the rest stays true. Setup is repaired
# by sizing and pin swaps, which keep every routed wire, and buffering is
# left to the electrical repair.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
set ::lane_clock_check_only 0
source $::env(LANE_CLOCK_TCL)
set ::drive_nets {}

# lane outputs on long top wires
# The lane view gives each output the drive of the lane's timing model, and
# flat timing of run T14 found 1.26 and 1.29 ns on two outputs of u_lane1
# into the dispatcher that the top's own timing held within 1.25 ns. Every
# lane output with over 0.05 pF of top wire hands its net to a buffer beside
# the pin.
set lane_outputs 0
foreach lane [get_cells -filter "ref_name == vtx_lane"] {
    foreach pin [get_pins -of_objects $lane -filter "direction == output"] {
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net] || [llength [get_ports -quiet -of_objects $net]]} {
            continue
        }
        if {[$net wire_capacitance [sta::cmd_scene] max] > 0.05e-12} {
            incr lane_outputs [buffer_net [get_full_name $pin] "eco_lane_output_${round}_$lane_outputs"]
        }
    }
}
puts "eco: $lane_outputs lane outputs get a buffer beside their pin"
if {($slew > 0 || $capacitance > 0) && $::env(ECO_ELECTRICAL)} {
    repair_electrical_by_sizing
}
puts "eco: [buffer_weak_drivers] gates get a buffer for their net"
repair_timing -setup -setup_margin 0.15 -skip_buffering -skip_gate_cloning -skip_buffer_removal -verbose
repair_timing_helper -hold -hold_margin 0.08

# legalization of new and resized cells alone
# The legalizer moved over 2,000 unchanged cells around 96 new and resized
# ones at the top, and the incremental global route of their nets did not
# end within an hour (run T6). Every other cell is held where it is.
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        continue
    }
    set status [$inst getPlacementStatus]
    if {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        # a fixed capture flip-flop that repair sized up can overhang its row
        if {$status eq "FIRM"} {
            $inst setPlacementStatus PLACED
        }
        continue
    }
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# nets whose pins changed, moved or were resized lose their wires
set moved [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        dict set moved $name 1
    }
}
set reroute [dict create]
foreach name $partial {
    dict set reroute $name 1
}
set touched 0
foreach net [$block getNets] {
    set name [$net getName]
    set names {}
    set changed [dict exists $reroute $name]
    foreach iterm [$net getITerms] {
        set inst_name [[$iterm getInst] getName]
        lappend names "$inst_name/[[$iterm getMTerm] getName]"
        if {[dict exists $moved $inst_name]} {
            set changed 1
        }
    }
    if {!$changed && [dict exists $pins_before $name] && [dict get $pins_before $name] eq [lsort $names]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr touched
}
puts "eco: $touched nets rerouted"
# the overflow iterations are bounded, and any congestion that is left goes
# to the detailed router
global_route -end_incremental -congestion_iterations 10 -allow_congestion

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
