read_db $::env(PIN_ORDER_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set design [$block getName]

# neighbours by port name, first match wins
# A lane faces the top's own logic, so its neighbours are the top's instances.
set neighbours [dict create \
    vtx_fitter {
        cand_*    track_finder
        pass_in*  cluster_finder
        fit_*     link_formatter
        pass_out* link_formatter
        reg_*     slow_control_master
        clk_*     clock_controller
        rst_*     reset_controller
        scan_*    test_controller
        test_mode test_controller
    } \
    vtx_lane {
        in_*           u_dispatcher
        out_*          u_reorder_buffer
        stat_load*     u_dispatcher
        stat_free      u_dispatcher
        stat_*         u_reg_file
        cfg_*          u_reg_file
        scan_*         vtx_fitter_ports
        test_mode      vtx_fitter_ports
        clk_core       clock_tree
        rst_core_n     u_core_reset_sync
    }]
if {![dict exists $neighbours $design]} {
    error "pin order: no neighbours known for $design"
}
set patterns [dict get $neighbours $design]

# signal pins by edge
set edges [dict create west {} north {} east {} south {}]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    set neighbour ""
    foreach {pattern facing} $patterns {
        if {[string match $pattern $name]} {
            set neighbour $facing
            break
        }
    }
    if {$neighbour eq ""} {
        error "pin order: no neighbour for $design pin $name"
    }
    set bpins [$bterm getBPins]
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
        error "pin order: $design pin $name has other than one shape"
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    if {[$box xMin] == [$die xMin]} {
        set edge west
    } elseif {[$box xMax] == [$die xMax]} {
        set edge east
    } elseif {[$box yMin] == [$die yMin]} {
        set edge south
    } elseif {[$box yMax] == [$die yMax]} {
        set edge north
    } else {
        error "pin order: $design pin $name lies off the die boundary"
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    dict lappend edges $edge [list $name [[$box getTechLayer] getName] $x $y $neighbour]
}

# one line a pin, west and east from south to north, south and north from
# west to east
set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# $design pin order, written by scripts/pin_order.tcl from [file tail $::env(PIN_ORDER_ODB)]"
puts $file "# edge index pin layer x_um y_um neighbour"
set total 0
dict for {edge pins} $edges {
    set axis [expr {$edge in {west east} ? 3 : 2}]
    puts $file "# $edge edge, [llength $pins] pins"
    set index 0
    foreach pin [lsort -real -index $axis $pins] {
        lassign $pin name layer x y neighbour
        puts $file [format "%s %d %s %s %.3f %.3f %s" $edge [incr index] $name $layer $x $y $neighbour]
    }
    puts "pin order: $design $edge edge, $index pins"
    incr total $index
}
close $file

if {$total == 0} {
    error "pin order: $design has no signal pins"
}
puts "pin order: $total pins of $design in $::env(PIN_ORDER_FILE)"
