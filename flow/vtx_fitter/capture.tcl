set block [ord::get_db_block]
set core [$block getCoreArea]
set sram RM_IHPSG13_1P_512x64_c2_bm_bist
set strip [expr {round(10.08 * [$block getDbUnitsPerMicron])}]

# capture registers
# An SRAM's read data leaves 6.8 ns after the clock at the slow corner, and
# its 64 output pins are spread over the whole 784 um edge. Each capture
# flip-flop is therefore placed by script in the row of its pin, just outside
# the keep-out, and fixed there. This runs after the macro placer, which
# stops on a fixed cell inside its area.
proc row_at {block x y} {
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
            return $row
        }
    }
    error "capture: no row at ($x, $y)"
}

set captured 0
foreach macro [$block getInsts] {
    if {[[$macro getMaster] getName] ne $sram} {
        continue
    }
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        if {![string match A_DOUT* [[$iterm getMTerm] getName]]} {
            continue
        }
        set flop ""
        foreach sink [[$iterm getNet] getITerms] {
            if {[$sink getInst] ne $macro && [[$sink getMTerm] getName] eq "D"} {
                set flop [$sink getInst]
            }
        }
        if {$flop eq ""} {
            error "capture: [$macro getName]/[[$iterm getMTerm] getName] drives no flip-flop"
        }
        set pin [$iterm getBBox]
        if {[$macro getOrient] eq "R90"} {
            set x [expr {[$box xMax] + $strip}]
        } else {
            set x [expr {[$box xMin] - $strip - [[$flop getMaster] getWidth]}]
        }
        set row [row_at $block $x [$pin yMin]]
        lassign [$row getOrigin] row_x row_y
        set site [[$row getSite] getWidth]
        if {[$macro getOrient] eq "R90"} {
            set x [expr {$row_x + (($x - $row_x + $site - 1) / $site) * $site}]
        } else {
            set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
        }
        $flop setOrient [$row getOrient]
        $flop setLocation $x $row_y
        $flop setPlacementStatus FIRM
        incr captured
    }
}
if {$captured != 256} {
    error "capture: $captured capture flip-flops placed at SRAM pins, expected 256"
}
puts "capture: $captured capture flip-flops placed at their SRAM pins"
