set level $::env(HANDOFF_LEVEL)
set design $::env(HANDOFF_DESIGN)
set source $::env(HANDOFF_SOURCE)
set corners {slow 1.08 typ 1.20 fast 1.32}
set failures {}

proc view {name} {
    return [file join $::level $name]
}

proc present {name} {
    set path [view $name]
    return [expr {[file exists $path] && [file size $path] > 0}]
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

# every view
set views [list $design.gds $design.lef $design.v ${design}_physical.v \
    ${design}_func.sdc ${design}_shift.sdc $design.pins ${design}_scan_chains.txt]
foreach {corner voltage} $corners {
    lappend views ${design}_$corner.lib ${design}_$corner.spef
}
if {$design eq "vtx_lane"} {
    lappend views ${design}_port_latency.txt
} else {
    foreach neighbour {track_finder cluster_finder link_formatter control} {
        lappend views ${design}_$neighbour.pins
    }
}
foreach name $views {
    if {![present $name]} {
        lappend failures "$name is missing or empty"
    }
}

# abstract against the pin order
if {[present $design.lef] && [present $design.pins]} {
    read_lef $::env(TECH_LEF)
    read_lef [view $design.lef]
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        lappend failures "$design.lef has no macro $design"
    } else {
        set lef_pins {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                lappend lef_pins [$mterm getName]
            }
        }
        set order_pins {}
        foreach line [split [read_text [view $design.pins]] "\n"] {
            if {$line ne "" && ![string match "#*" $line]} {
                lappend order_pins [lindex $line 2]
            }
        }
        set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "handoff: %s.lef %.2f x %.2f um, %d signal pins, %d in the pin order" $design \
            [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
            [llength $lef_pins] [llength $order_pins]]
        if {[lsort $lef_pins] ne [lsort $order_pins]} {
            lappend failures "$design.lef and $design.pins list different signal pins"
        }
    }
}

# timing views, each in its own corner
define_corners {*}[dict keys $corners]
foreach {corner voltage} $corners {
    set name ${design}_$corner.lib
    if {![present $name]} {
        continue
    }
    utl::teeStringBegin
    read_liberty -corner $corner [view $name]
    set messages [utl::teeStringEnd]
    if {[string match "*STA-1140*" $messages]} {
        lappend failures "$name shares its library name with another corner (STA-1140)"
    }
    set text [read_text [view $name]]
    if {![regexp {^library \((\S+)\)} $text -> library] || $library ne "${design}_$corner"} {
        lappend failures "$name does not name its library ${design}_$corner"
    }
    if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> nominal] || abs($nominal - $voltage) > 1e-6} {
        lappend failures "$name is not at the $corner corner's $voltage V"
    } else {
        puts "handoff: $name, library ${design}_$corner at $nominal V"
    }
    if {[llength [get_lib_cells -quiet ${design}_$corner/$design]] != 1} {
        lappend failures "$name has no cell $design"
    }
}

# abstract sessions
# every session must have read the named database, and one of a routed
# database must have read its extracted parasitics
foreach log $::env(HANDOFF_ABSTRACT_LOGS) {
    if {![file exists $log]} {
        lappend failures "abstract log $log is missing"
        continue
    }
    set text [read_text $log]
    if {![regexp -line {^load_design (\S+)\.odb} $text -> stem]} {
        lappend failures "abstract log $log names no database"
        continue
    }
    if {$stem ne $source} {
        lappend failures "the views of $log were written from $stem.odb, not $source.odb"
    }
    set extracted [regexp -line {^read_spef } $text]
    set estimated [regexp -line {^estimate_parasitics } $text]
    if {[string index $stem 0] >= 6 && (!$extracted || $estimated)} {
        lappend failures "the views of $log were timed with estimated parasitics, not the extracted SPEF"
    }
    puts "handoff: [file tail $log] from $stem.odb, parasitics [expr {$extracted ? "extracted" : "estimated"}]"
}

# netlists and parasitics name the design
foreach name [list $design.v ${design}_physical.v] {
    if {[present $name] && ![regexp -line "^module $design\\s*\\(" [read_text [view $name]]]} {
        lappend failures "$name has no module $design"
    }
}
foreach {corner voltage} $corners {
    set name ${design}_$corner.spef
    if {[present $name]} {
        set file [open [view $name]]
        set head [read $file 4096]
        close $file
        if {![regexp "\\*DESIGN \"$design\"" $head]} {
            lappend failures "$name is not extracted from $design"
        }
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
if {[llength $failures] > 0} {
    error "[llength $failures] hand-off checks failed on $level"
}
puts "handoff: $level passed"
