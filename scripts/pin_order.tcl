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

# one file per neighbouring block of the chip
# slow control, clocks, resets and test share the south edge and one file
set neighbour_files [dict create \
    vtx_fitter {
        track_finder        track_finder
        cluster_finder      cluster_finder
        link_formatter      link_formatter
        slow_control_master control
        clock_controller    control
        reset_controller    control
        test_controller     control
    } \
    vtx_lane {}]

# budgets by mode
# The hand-off SDCs hold plain commands, one port each, so the budget of a
# port is read straight from its lines.
proc sdc_commands {path} {
    set file [open $path]
    set text [string map [list "\\\n" " "] [read $file]]
    close $file
    return [split $text "\n"]
}

proc budgets {path} {
    set periods {}
    set result [dict create]
    foreach line [sdc_commands $path] {
        if {[regexp {^create_clock .*-period\s+([0-9.]+).*\[get_ports \{([^\}]+)\}\]} $line -> period ports]} {
            lappend periods $period
            foreach port $ports {
                dict set result $port clock "clock"
            }
        } elseif {[regexp {^set_(input|output)_delay\s+([0-9.]+)\s+-clock \[get_clocks \{([^\}]+)\}\].*-max.*\[get_ports \{([^\}]+)\}\]} \
            $line -> direction delay clock ports]} {
            set word [expr {$direction eq "input" ? "in" : "out"}]
            foreach port $ports {
                dict set result $port delay "$word [format %g $delay] ns $clock"
            }
        } elseif {[regexp {^set_max_delay .*-from (.*\[get_ports .*)\s+([0-9.]+)\s*$} $line -> from bound]} {
            foreach {match ports} [regexp -all -inline {\[get_ports \{([^\}]+)\}\]} $from] {
                foreach port $ports {
                    dict set result $port bound $bound
                }
            }
        } elseif {[regexp {^set_case_analysis\s+(\S+)\s+\[get_ports \{([^\}]+)\}\]} $line -> value ports]} {
            foreach port $ports {
                dict set result $port constant "constant $value"
            }
        }
    }
    set text [dict create]
    dict for {port kinds} $result {
        set parts {}
        foreach kind {clock delay constant} {
            if {[dict exists $kinds $kind]} {
                lappend parts [dict get $kinds $kind]
            }
        }
        if {[dict exists $kinds bound]} {
            set bound [dict get $kinds bound]
            set whole [expr {[lsearch -real $periods $bound] >= 0 ? "1 period bound" : "bound"}]
            lappend parts "asynchronous, $whole ([format %g $bound] ns)"
        }
        dict set text $port [join $parts ", "]
    }
    return $text
}

set modes {}
foreach mode {func shift} {
    dict set modes $mode [budgets $::env(PIN_ORDER_SDC_[string toupper $mode])]
}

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
    set along [expr {$edge in {west east} ? $y - [$die yMin] / double($dbu) : $x - [$die xMin] / double($dbu)}]
    set modes_text {}
    foreach mode {func shift} {
        set budget "none"
        if {[dict exists $modes $mode $name]} {
            set budget [dict get $modes $mode $name]
        }
        lappend modes_text $budget
    }
    dict lappend edges $edge [list $name [[$box getTechLayer] getName] $along $x $y $neighbour {*}$modes_text]
}

# one line a pin, west and east from south to north, south and north from
# west to east
set header [list \
    "# edge index pin layer along_um x_um y_um neighbour func shift" \
    "# along_um from the south end of the west and east edges and from the west end of the south and north edges" \
    "# func and shift give the port's budget in that mode from the hand-off SDC"]
set lines [dict create]
set counts [dict create]
set total 0
dict for {edge pins} $edges {
    set index 0
    foreach pin [lsort -real -index 2 $pins] {
        lassign $pin name layer along x y neighbour func shift
        set line [format "%s %d %s %s %.3f %.3f %.3f %s \"%s\" \"%s\"" \
            $edge [incr index] $name $layer $along $x $y $neighbour $func $shift]
        dict lappend lines $edge $line
        set file_name $neighbour
        if {[dict exists $neighbour_files $design $neighbour]} {
            set file_name [dict get $neighbour_files $design $neighbour]
            dict lappend lines $file_name:$edge $line
        }
    }
    dict set counts $edge $index
    puts "pin order: $design $edge edge, $index pins"
    incr total $index
}
if {$total == 0} {
    error "pin order: $design has no signal pins"
}

set source [file tail $::env(PIN_ORDER_ODB)]
set file [open $::env(PIN_ORDER_FILE) w]
puts $file "# $design pin order, from $source"
puts $file [join $header "\n"]
foreach edge {west north east south} {
    puts $file "# $edge edge, [dict get $counts $edge] pins"
    if {[dict exists $lines $edge]} {
        puts $file [join [dict get $lines $edge] "\n"]
    }
}
close $file
puts "pin order: $total pins of $design in $::env(PIN_ORDER_FILE)"

# neighbour files
set notes {}
if {[info exists ::env(PIN_ORDER_NOTES)] && $::env(PIN_ORDER_NOTES) ne ""} {
    foreach {name path} $::env(PIN_ORDER_NOTES) {
        set handle [open $path]
        dict set notes $name [split [string trimright [read $handle]] "\n"]
        close $handle
    }
}
foreach file_name [lsort -unique [dict values [dict get $neighbour_files $design]]] {
    set path [file join [file dirname $::env(PIN_ORDER_FILE)] ${design}_$file_name.pins]
    set handle [open $path w]
    puts $handle "# $design pins facing $file_name, from $source"
    if {[dict exists $notes $file_name]} {
        foreach note [dict get $notes $file_name] {
            puts $handle "# $note"
        }
    }
    puts $handle [join $header "\n"]
    set count 0
    foreach edge {west north east south} {
        if {[dict exists $lines $file_name:$edge]} {
            set edge_lines [dict get $lines $file_name:$edge]
            puts $handle "# $edge edge, [llength $edge_lines] pins"
            puts $handle [join $edge_lines "\n"]
            incr count [llength $edge_lines]
        }
    }
    close $handle
    puts "pin order: $count pins facing $file_name in $path"
}
