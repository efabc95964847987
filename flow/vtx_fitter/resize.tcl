source [file join [file dirname [info script]] lane_inputs.tcl]

# tie cells
# The floorplan places each tie cell before the macros are placed, and the
# placer then left those of the SRAMs' unused pins up to 710 um from their
# pins, in the crowd of capture flip-flops along the pin edge (run T12). Each
# tie cell is made again beside its load now that every pin is in place.
foreach pin {sg13g2_tielo/L_LO sg13g2_tiehi/L_HI} {
    repair_tie_fanout [get_lib_pins */$pin]
}
estimate_parasitics -placement

# weak drivers of long wires
# A gate that timing-driven placement left 400 to 500 um from its only load
# was within the slew margin on the estimate, but its routed wire extracted
# at up to 0.2 pF and 2.6 ns of slew (an sg13g2_nand3_1, which has no larger
# size, in run T12). Every gate or flip-flop whose net spans over 300 um
# therefore hands the net to an sg13g2_buf_8 beside it, and repair sizes
# that buffer afterwards.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set span_limit [expr {300 * $dbu}]
set weak {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] placed x y
        if {!$placed} {
            continue
        }
        lappend xs $x
        lappend ys $y
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        continue
    }
    set master [[$driver getInst] getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(buf|inv|tie)} [$master getName]]} {
        continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    if {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0] <= $span_limit} {
        continue
    }
    lassign [$driver getAvgXY] placed x y
    lappend weak [list $loads [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach item $weak {
    lassign $item loads x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name long_wire
}
estimate_parasitics -placement
puts "resize: [llength $weak] gates and flip-flops with nets over 300 um get a buffer"
