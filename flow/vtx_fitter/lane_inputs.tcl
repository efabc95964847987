# lane input buffers
# A lane input whose driver stands far from the lane pin gets a buffer of its
# own beside the pin, so that the antenna diode placed there at global
# routing sits on a short driven net. Without it the configuration wires,
# which run from the register file to all four lanes, ended in diodes on
# nets of over 1 mm with slews above the kit's limit.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {100 * $dbu}]
set offset [expr {6 * $dbu}]
set inserted 0

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "vtx_lane"} {
        continue
    }
    set lane_box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set port [[$iterm getMTerm] getName]
        if {$port eq "clk_core"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }

        # driver
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            error "lane_inputs: [$net getName] into [$lane getName]/$port has no driving cell"
        }
        lassign [center [[$driver getInst] getBBox]] driver_x driver_y

        # pin position, stepped out of the lane towards the column
        lassign [center [$iterm getBBox]] pin_x pin_y
        if {abs($driver_x - $pin_x) + abs($driver_y - $pin_y) <= $reach} {
            continue
        }
        if {abs($pin_x - [$lane_box xMax]) < abs($pin_x - [$lane_box xMin])} {
            set x [expr {[$lane_box xMax] + $offset}]
        } else {
            set x [expr {[$lane_box xMin] - $offset}]
        }

        set pin [sta::find_pin "[$lane getName]/$port"]
        if {$pin eq "NULL" || $pin eq ""} {
            error "lane_inputs: no timing pin for [$lane getName]/$port"
        }
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $pin \
            -location [list [expr {double($x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
            -buffer_name lane_input
        incr inserted
    }
}
puts "lane_inputs: $inserted buffers beside lane pins"
if {$inserted == 0} {
    error "lane_inputs: no lane input was buffered"
}
