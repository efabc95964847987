# the GUI stays open on an error, so a missing database ends the session here
if {[catch {read_db $::env(IMAGE_ODB)} message]} {
    puts stderr "layout image: $message"
    exit 1
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
if {[info exists ::env(IMAGE_ROUTING)]} {
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
} else {
    gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Misc/Scale bar" visible true

# the offscreen view has no size of its own, so the image names its area
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
set resolution [expr {[lindex $area 2] / $::env(IMAGE_PIXELS)}]
save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
exit
