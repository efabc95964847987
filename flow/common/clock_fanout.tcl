# clock nets over the fanout limit
# The tree builder can leave a root buffer driving more branches than the
# kit's fanout limit of 8 (16 on the clk_sc root of the top). Every load of
# such a net moves behind a new buffer of the driver's type, at most eight a
# buffer and grouped by position, so each branch gains the same one stage.
set fanout_limit 8
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set split 0

proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] || [$iterm isClocked]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc clock_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# load pins of a group of {x y iterm} entries, and their mean position in dbu
proc group_pins {group} {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
        lassign $load x y iterm
        set inst [$iterm getInst]
        lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $group]
    return [list $pins [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
}

for {set pass 0} {$pass < 4} {incr pass} {
    set over {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        if {[llength [clock_loads $net]] > $fanout_limit && [clock_driver $net] ne ""} {
            lappend over $net
        }
    }
    if {[llength $over] == 0} {
        break
    }
    foreach net $over {
        set driver [clock_driver $net]
        set master [[[$driver getInst] getMaster] getName]
        set loads {}
        foreach iterm [clock_loads $net] {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
        set loads [lsort -integer -index 0 $loads]
        set groups [expr {([llength $loads] + $fanout_limit - 1) / $fanout_limit}]
        set size [expr {([llength $loads] + $groups - 1) / $groups}]
        for {set first 0} {$first < [llength $loads]} {incr first $size} {
            set group [lrange $loads $first [expr {$first + $size - 1}]]
            lassign [group_pins $group] pins x y
            set x [expr {$x / $dbu}]
            set y [expr {$y / $dbu}]
            insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name clock_split
            incr split
        }
    }
}
# registers on trunk nets
# A register that the tree builder hangs on a net between buffer levels sees
# that net's whole wire, which gave 173 ps of clock slew at the typical corner
# against 150. Each such register gets a leaf buffer of its own.
set leaves 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set buffers 0
    set registers {}
    foreach iterm [clock_loads $net] {
        set master [[$iterm getInst] getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential] && ![string match *gcp* [$master getName]]} {
            lappend registers $iterm
        } elseif {[string match sg13g2_buf_* [$master getName]]} {
            incr buffers
        }
    }
    if {$buffers == 0} {
        continue
    }
    foreach iterm $registers {
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        insert_buffer -buffer_cell sg13g2_buf_4 \
            -load_pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name clock_leaf
        incr leaves
    }
}
puts "clock_fanout: $leaves registers moved off trunk nets"

# registers far from their leaf buffer
# The tree builder lays its leaves over the region of a gated group, and a
# register placed away from the rest of its group can end on a leaf several
# hundred um off. In L6 a tag register 940 um from its leaf had 193 ps of
# clock slew at the typical corner against 150. Registers over the distance
# below, grouped by position, get a repeater halfway along the wire.
set repeat_distance 400
set group_distance 100
set repeaters 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [clock_driver $net]
    if {$driver eq ""} {
        continue
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {![string match sg13g2_buf_* $master]} {
        continue
    }
    lassign [$driver_inst getLocation] driver_x driver_y
    set far {}
    foreach iterm [clock_loads $net] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential]} {
            continue
        }
        lassign [$inst getLocation] x y
        if {abs($x - $driver_x) + abs($y - $driver_y) > $repeat_distance * $dbu} {
            lappend far [list $x $y $iterm]
        }
    }
    while {[llength $far] > 0} {
        lassign [lindex $far 0] first_x first_y
        set group {}
        set rest {}
        foreach load $far {
            lassign $load x y
            if {[llength $group] < $fanout_limit
                && abs($x - $first_x) + abs($y - $first_y) <= $group_distance * $dbu} {
                lappend group $load
            } else {
                lappend rest $load
            }
        }
        set far $rest
        lassign [group_pins $group] pins x y
        set x [expr {($driver_x + $x) / 2.0 / $dbu}]
        set y [expr {($driver_y + $y) / 2.0 / $dbu}]
        insert_buffer -buffer_cell $master -load_pins $pins -location [list $x $y] -buffer_name clock_repeat
        incr repeaters
    }
}
puts "clock_fanout: $repeaters repeaters before distant registers"

foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [llength [clock_loads $net]] > $fanout_limit} {
        error "clock_fanout: [$net getName] still drives [llength [clock_loads $net]] loads"
    }
}
puts "clock_fanout: $split buffers added"
