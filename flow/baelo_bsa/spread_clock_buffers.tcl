# Clock buffer spreading
# The tree builder puts sibling buffers and its balancing loads on one branch point, and the legalizer then
# stacks them in adjacent rows at the same x, where they share their rails. Three BUFx24 stacked so at the
# west end of an SRAM channel drew the static drop on VSS to 15.6 mV (2.23% against the top's 2.1%). Each
# large clock buffer that stands within spread_radius of one already kept is moved along its row by a
# multiple of the M5 strap pitch, alternating east and west, so that each lands between other straps. The
# moves are a few um against clock wires of tens, and the caller legalizes afterwards.

proc spread_clock_buffers {{spread_radius 2.0} {strap_pitch 5.4}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set left [expr {double([$core xMin]) / $dbu + 1.0}]
    set right [expr {double([$core xMax]) / $dbu - 3.0}]

    # Keep the moves off the macros
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macros [list [expr {double([$box xMin]) / $dbu - 1.0}] [expr {double([$box yMin]) / $dbu - 1.0}] \
                [expr {double([$box xMax]) / $dbu + 1.0}] [expr {double([$box yMax]) / $dbu + 1.0}]]
        }
    }

    # Collect the large buffers that drive clock nets
    set buffers {}
    foreach inst [$block getInsts] {
        if {![regexp {^BUFx(16|24)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [$inst findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set box [$inst getBBox]
        lappend buffers [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }

    # Move each buffer that crowds one kept before it
    set kept {}
    set moved 0
    foreach buffer [lsort -real -index 1 $buffers] {
        lassign $buffer inst x y
        set crowd 0
        foreach other $kept {
            lassign $other other_x other_y
            if {abs($other_x - $x) < $spread_radius && abs($other_y - $y) < $spread_radius} {
                incr crowd
            }
        }
        if {$crowd > 0} {
            set step [expr {(($crowd + 1) / 2) * $strap_pitch * ($crowd % 2 ? 1 : -1)}]
            foreach candidate [list [expr {$x + $step}] [expr {$x - $step}]] {
                set candidate [expr {min($right, max($left, $candidate))}]
                set free 1
                foreach macro $macros {
                    lassign $macro macro_left macro_bottom macro_right macro_top
                    if {$candidate > $macro_left && $candidate < $macro_right && $y > $macro_bottom && $y < $macro_top} {
                        set free 0
                    }
                }
                if {$free} {
                    set box [$inst getBBox]
                    set width [expr {double([$box xMax] - [$box xMin]) / $dbu}]
                    $inst setLocation [expr {int(($candidate - $width / 2.0) * $dbu)}] [$box yMin]
                    set x $candidate
                    incr moved
                    break
                }
            }
        }
        lappend kept [list $x $y]
    }
    return [list [llength $buffers] $moved]
}
