# driver slew and load of every data net of one database, on estimated or
# extracted wires, for comparing placement estimates with extraction
foreach name {LOADS_DB LOADS_SDC LOADS_LIBS LOADS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
foreach lib $::env(LOADS_LIBS) {
    read_liberty $lib
}
read_db $::env(LOADS_DB)
set ::clock_tree_built 1
read_sdc $::env(LOADS_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(LOADS_SPEF)] && $::env(LOADS_SPEF) ne ""} {
    read_spef $::env(LOADS_SPEF)
} else {
    source $::env(LOADS_RC)
    estimate_parasitics -placement
}

set scene [sta::cmd_scene]
set handle [open $::env(LOADS_OUT) w]
foreach net [get_nets *] {
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1 || [get_property $drivers is_clock]} {
        continue
    }
    set slew [get_property $drivers slew_max]
    if {![string is double -strict $slew] || abs($slew) > 1e15} {
        continue
    }
    puts $handle [format "%s %.4f %.5f %.5f" [get_full_name $net] $slew \
        [expr {[$net capacitance $scene max] * 1e12}] [expr {[$net wire_capacitance $scene max] * 1e12}]]
}
close $handle
