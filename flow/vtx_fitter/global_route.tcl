# crowding on Metal2 slows detailed routing most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-TopMetal1 0.15

# antenna diodes at the lanes
# The lane abstract carries no antenna areas, so a long top net into a lane
# input can break the antenna rule inside the lane while check_antennas
# passes. Each lane input gets a diode beside its pin, and each gate that a
# lane output drives gets one beside its input.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set outside [expr {round(3.0 * $dbu)}]
set diodes 0

proc add_diode {block master name iterm x y} {
    set diode [odb::dbInst_create $block $master $name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect [$iterm getNet]
}

foreach lane [$block getInsts] {
    if {[[$lane getMaster] getName] ne "vtx_lane"} {
        continue
    }
    set box [$lane getBBox]
    foreach iterm [$lane getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            # just outside the lane edge nearest the pin
            set pin [$iterm getBBox]
            set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
            set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - $outside}]
            } else {
                set x [expr {[$box xMax] + $outside}]
            }
            add_diode $block $diode_master "lane_diode_[incr diodes]" $iterm $x $y
        } elseif {[$iterm isOutputSignal]} {
            foreach sink [$net getITerms] {
                if {[$sink getInst] eq $lane || ![$sink isInputSignal]} {
                    continue
                }
                lassign [[$sink getInst] getLocation] x y
                add_diode $block $diode_master "lane_diode_[incr diodes]" $sink $x $y
            }
        }
    }
}
puts "global route: $diodes antenna diodes at the lanes' pins"

global_connect
detailed_placement
check_placement
