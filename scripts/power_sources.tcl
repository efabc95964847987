# feed points of the top's supplies at both ends of every TopMetal2 strap, as
# the power plan feeds them, written as the [power] table of sign-off
foreach name {SOURCES_DB SOURCES_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "FAIL: $name is not set"
        exit 1
    }
}
read_db $::env(SOURCES_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset [expr {2 * $dbu}]

set lines {"\[power\]"}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        puts "FAIL: no net $net_name"
        exit 1
    }
    set points {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal2"} {
                continue
            }
            # a strap that crosses the die from edge to edge
            if {[$box xMin] > [$die xMin] + $inset || [$box xMax] < [$die xMax] - $inset} {
                continue
            }
            set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            foreach x [list [expr {[$box xMin] + $inset}] [expr {[$box xMax] - $inset}]] {
                lappend points [format {["TopMetal2", %.3f, %.3f]} [expr {double($x) / $dbu}] $y]
            }
        }
    }
    if {[llength $points] < 4} {
        puts "FAIL: $net_name has [llength $points] feed points on TopMetal2 straps"
        exit 1
    }
    lappend lines "sources.$net_name = \[\n    [join [lsort -dictionary $points] ",\n    "]\n\]"
    puts "$net_name: [expr {[llength $points] / 2}] straps, [llength $points] feed points"
}
set handle [open $::env(SOURCES_OUT) w]
puts $handle [join $lines "\n"]
close $handle
