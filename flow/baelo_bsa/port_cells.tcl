# Port cells at the pins

# A port net reaches one cell, which stands at its pin: the port buffer, a tie cell, or a buffer added at the
# pin in front of the logic. The chip then sees one cell's capacitance and drive at each pin, and the port
# budgets are spent inside the block. port_cell_reach is the rule that the floorplan check holds; a cell is
# put on the core's edge nearest its pin, and the legalizer moves it a few um at most.
set ::port_cell_reach 20.0
set ::port_cell_slack 6.0

proc port_pin_centre {bterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        }
    }
    return {}
}

proc port_cell_centre {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Nearest point of the core to a pin, half a um inside
proc port_core_point {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set x [expr {min(max($x, [$core xMin] / double($dbu) + 0.5), [$core xMax] / double($dbu) - 0.5)}]
    set y [expr {min(max($y, [$core yMin] / double($dbu) + 0.5), [$core yMax] / double($dbu) - 0.5)}]
    return [list $x $y]
}

# Join a cell to the west fence where it stands inside it
proc port_cell_fence {inst} {
    set block [ord::get_db_block]
    set group [$block findGroup west_ports]
    if {$group eq "NULL" || [$inst getGroup] ne "NULL"} {
        return
    }
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set origin [$inst getLocation]
    if {[lindex $origin 0] < [$box xMax] && [lindex $origin 1] < [$box yMax]
        && [lindex $origin 0] >= [$box xMin] && [lindex $origin 1] >= [$box yMin]} {
        $group addInst $inst
    }
}

# Bring every port's cell to its pin
# Clock ports are left to the tree builder until the tree stands (with_clocks 1), because a buffer ahead of
# the tree would hide the clock's sinks from it.
proc place_port_cells {stage with_clocks} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set moved 0
    set inserted 0
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set clock [expr {[$bterm getName] in {clk reg_clk tck}}]
        if {$clock && !$with_clocks} {
            continue
        }
        set terms [$net getITerms]
        if {![llength $terms]} {
            continue
        }
        lassign [port_pin_centre $bterm] pin_x pin_y
        set farthest 0.0
        foreach term $terms {
            lassign [port_cell_centre [$term getInst]] x y
            set farthest [expr {max($farthest, abs($x - $pin_x) + abs($y - $pin_y))}]
        }
        if {$farthest <= $::port_cell_slack} {
            continue
        }
        lassign [port_core_point $pin_x $pin_y] target_x target_y

        # Move a lone port buffer or tie cell
        set inst [[lindex $terms 0] getInst]
        if {[llength $terms] == 1 && [regexp {^(BUF|TIE)} [[$inst getMaster] getName]]} {
            set master [$inst getMaster]
            $inst setLocation [expr {int(($target_x * $dbu) - [$master getWidth] / 2)}] \
                [expr {int(($target_y * $dbu) - [$master getHeight] / 2)}]
            $inst setPlacementStatus PLACED
            port_cell_fence $inst
            incr moved
            continue
        }

        # Put a buffer at the pin in front of the rest
        set name [string map {[ _ ] _} [$bterm getName]]
        set cell [expr {$clock ? "BUFx12f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
        set untouched [$net isDoNotTouch]
        $net setDoNotTouch 0
        insert_buffer -buffer_cell $cell -net [$net getName] -location [list $target_x $target_y] \
            -buffer_name port_buffer_${name}_ -net_name port_net_${name}_
        set terms [[$bterm getNet] getITerms]
        if {[llength $terms] != 1} {
            utl::error FLW 971 "$stage: port [$bterm getName] has [llength $terms] cells after its pin buffer"
        }
        set inst [[lindex $terms 0] getInst]
        [$bterm getNet] setDoNotTouch $untouched
        if {$clock} {
            foreach term [$inst getITerms] {
                if {[$term isOutputSignal]} {
                    [$term getNet] setSigType CLOCK
                }
            }
        }
        port_cell_fence $inst
        utl::info FLW 972 [format "%s: %s reached a cell %.1f um away, given %s at its pin" $stage \
            [$bterm getName] $farthest [$inst getName]]
        incr inserted
    }
    utl::info FLW 973 "$stage: $moved port cells moved to their pins, $inserted pin buffers added"
}
