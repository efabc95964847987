# output buffers beside their pins
# Global placement leaves the buffer that drives each output beside its
# register, and in run L9 26 of the 158 outputs were driven from over 300 um
# away, up to 1,095 um. Such a buffer drives the whole wire, so its pin met
# the slew limit with the SDC's 10 fF at the pin but not once the top's load
# came on (1.26 ns in flat timing of T15). Each output buffer is moved beside
# its pin, and repair then sizes or buffers the register's longer net.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {50 * $dbu}]
set moved 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} {
        continue
    }
    set driver ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        continue
    }
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lassign [$driver getLocation] x y
    if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} {
        continue
    }
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    set x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $height)}]
    $driver setLocation $x $y
    incr moved
}
estimate_parasitics -placement
puts "port_buffers: $moved output buffers moved beside their pins"
