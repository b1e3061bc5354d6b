# Top timing repair after the clock tree

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Keep the built tree
# The taps and repairs below can be run again from this database alone.
write_db $::env(OBJECTS_DIR)/4_cts_tree.odb

# Spread the tree's large buffers
# Stacked BUFx24 clock buffers drew the top's local static drop over its share (spread_clock_buffers.tcl).
source [file join [file dirname $::env(POST_CTS_TCL)] spread_clock_buffers.tcl]
lassign [spread_clock_buffers] large_buffers spread_buffers
utl::info FLW 962 "post-CTS: $spread_buffers of $large_buffers large clock buffers spread"

# Put a buffer at each clock pin
# The tree builder roots the core tree at the die's centre, 118 um from the clk pin on release 1.0.
source [file join [file dirname $::env(POST_CTS_TCL)] port_cells.tcl]
place_port_cells post-CTS 1
detailed_placement

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which exists only now. This session reads
# every mode in turn, so the register port takes its budget as a number (BSA_FLOW_SESSION in the SDC).
set ::clock_tree_built 1
set ::env(BSA_FLOW_SESSION) 1
read_sdc $::env(BSA_SDC)
estimate_parasitics -placement

proc term_centre {term} {
    set box [$term getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc sta_pin {term} {
    return [get_pins "[string map {\\ {}} [[$term getInst] getName]]/[[$term getMTerm] getName]"]
}

proc mean_arrival {terms} {
    set total 0.0
    foreach term $terms {
        set total [expr {$total + [get_property [sta_pin $term] arrival_max_rise]}]
    }
    return [expr {$total / [llength $terms]}]
}

# Keep a point out of the macros
# A repeater that lands on a tile or an SRAM is moved to the nearest edge of that macro, 1 um outside, so that
# the legalizer finds a site in the channel beside it.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend ::macro_boxes [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
            [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
    }
}
proc free_point {x y} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$x <= $left - 1.0 || $x >= $right + 1.0 || $y <= $bottom - 1.0 || $y >= $top + 1.0} {
            continue
        }
        set moves [list [list [expr {$left - 1.0}] $y [expr {$x - $left}]] \
            [list [expr {$right + 1.0}] $y [expr {$right - $x}]] \
            [list $x [expr {$bottom - 1.0}] [expr {$y - $bottom}]] \
            [list $x [expr {$top + 1.0}] [expr {$top - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    return [list $x $y]
}

# Drive a clock pin over a buffered branch
# A buffer at the source point keeps the branch's wire off the net it taps, and repeaters at most
# branch_reach apart along the path to the pin keep the clock slew at the pin within sign-off's 60 ps
# (typical corner). One unbuffered branch of 100 to 200 um read up to 277 ps there.
set ::branch_reach 60.0
set ::tap_buffer_delay 25.0
set ::tree_reach 60.0
set ::macro_reach 30.0
proc branch_repeaters {distance {reach 0}} {
    if {$reach == 0} {
        set reach $::branch_reach
    }
    return [expr {max(0, int(ceil($distance / $reach)) - 1)}]
}

# Place a branch's buffers
# Stage 0 stands at the source point, and the repeaters at even steps along the line to the pin, each moved
# out of any macro. A repeater moved to a macro's edge lengthens the segments on both sides of it: one lockup
# branch of 100.7 um took its single repeater 23 um off the line, drove two segments of 72 and 74 um and read
# 62.5 ps at the typical corner. So the longest segment of the moved path is split at its middle, itself
# moved out of any macro, until no segment is longer than branch_reach, with at most four added repeaters.
proc path_segments {points} {
    set lengths {}
    foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
        lappend lengths [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $lengths
}
# Route a branch around the macros
# A straight line from a tree buffer to its load can cross a tile, which the top's wires pass only on M7, and
# the router then takes the wire around the tile. On release 1.0, clknet_5_25_0_clk_regs joined a buffer
# above the north tile row to three leaf buffers in the spine channel below it: a line of 95 um, about 200 um
# of routed wire, and 211 ps of transition at the leaves at FF. A leg whose two L-shaped routes both cross a
# macro goes instead over one corner of that macro, or over two corners of one side, 1 um outside it.
proc leg_crosses {x0 y0 x1 y1} {
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {max($x0, $x1) > $left + 0.5 && min($x0, $x1) < $right - 0.5
            && max($y0, $y1) > $bottom + 0.5 && min($y0, $y1) < $top - 0.5} {
            return $box
        }
    }
    return {}
}
proc free_corner {x0 y0 x1 y1} {
    if {![llength [leg_crosses $x0 $y0 $x1 $y0]] && ![llength [leg_crosses $x1 $y0 $x1 $y1]]} {
        return [list $x1 $y0]
    }
    if {![llength [leg_crosses $x0 $y0 $x0 $y1]] && ![llength [leg_crosses $x0 $y1 $x1 $y1]]} {
        return [list $x0 $y1]
    }
    return {}
}
proc manhattan {from to} {
    return [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
}
proc route_points {x0 y0 x1 y1} {
    set corner [free_corner $x0 $y0 $x1 $y1]
    if {[llength $corner]} {
        return [list [list $x0 $y0] $corner [list $x1 $y1]]
    }
    set boxes {}
    foreach leg [list [list $x0 $y0 $x1 $y0] [list $x1 $y0 $x1 $y1] [list $x0 $y0 $x0 $y1] [list $x0 $y1 $x1 $y1]] {
        set box [leg_crosses {*}$leg]
        if {[llength $box] && $box ni $boxes} {
            lappend boxes $box
        }
    }
    set vias {}
    foreach box $boxes {
        lassign $box left bottom right top
        set left [expr {$left - 1.0}]
        set right [expr {$right + 1.0}]
        set bottom [expr {$bottom - 1.0}]
        set top [expr {$top + 1.0}]
        lappend vias [list [list $left $bottom]] [list [list $left $top]] [list [list $right $bottom]] \
            [list [list $right $top]] [list [list $left $bottom] [list $left $top]] \
            [list [list $left $top] [list $left $bottom]] [list [list $right $bottom] [list $right $top]] \
            [list [list $right $top] [list $right $bottom]] [list [list $left $bottom] [list $right $bottom]] \
            [list [list $right $bottom] [list $left $bottom]] [list [list $left $top] [list $right $top]] \
            [list [list $right $top] [list $left $top]]
    }
    set best {}
    set best_length 1e9
    foreach via $vias {
        set points [concat [list [list $x0 $y0]] $via [list [list $x1 $y1]]]
        set route [list [lindex $points 0]]
        set length 0.0
        foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
            set corner [free_corner {*}$from {*}$to]
            if {![llength $corner]} {
                set route {}
                break
            }
            lappend route $corner $to
            set length [expr {$length + [manhattan $from $to]}]
        }
        if {[llength $route] && $length < $best_length} {
            set best $route
            set best_length $length
        }
    }
    if {![llength $best]} {
        return [list [list $x0 $y0] [list $x1 $y1]]
    }
    return $best
}
proc route_length {route} {
    set length 0.0
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        set length [expr {$length + [manhattan $from $to]}]
    }
    return $length
}
proc route_point {route distance} {
    foreach from [lrange $route 0 end-1] to [lrange $route 1 end] {
        set leg [manhattan $from $to]
        if {$distance <= $leg && $leg > 0} {
            set fraction [expr {$distance / $leg}]
            return [list [expr {[lindex $from 0] + $fraction * ([lindex $to 0] - [lindex $from 0])}] \
                [expr {[lindex $from 1] + $fraction * ([lindex $to 1] - [lindex $from 1])}]]
        }
        set distance [expr {$distance - $leg}]
    }
    return [lindex $route end]
}

# A macro's branch keeps only its last segment within last_reach: the macro's large clock pin is the load
# that needs the short wire, and the segments before it drive a buffer input as any other branch does.
proc branch_points {source_x source_y x y first_stage {reach 0} {last_reach 0}} {
    if {$reach == 0} {
        set reach $::branch_reach
    }
    if {$last_reach == 0} {
        set last_reach $reach
    }
    set route [route_points $source_x $source_y $x $y]
    set length [route_length $route]
    set path [list [list $source_x $source_y]]
    if {$last_reach >= $reach} {
        set repeaters [branch_repeaters $length $reach]
        for {set stage 1} {$stage <= $repeaters} {incr stage} {
            lappend path [free_point {*}[route_point $route [expr {$length * $stage / ($repeaters + 1)}]]]
        }
    } elseif {$length <= $last_reach} {
        set repeaters 0
    } else {
        set run [expr {$length - $last_reach}]
        set steps [expr {max(1, int(ceil($run / $reach)))}]
        for {set stage 1} {$stage < $steps} {incr stage} {
            lappend path [free_point {*}[route_point $route [expr {$run * $stage / $steps}]]]
        }
        lappend path [free_point {*}[route_point $route $run]]
        set repeaters $steps
    }
    lappend path [list $x $y]
    for {set added 0} {$added < 4} {incr added} {
        set lengths [path_segments $path]
        set excess {}
        foreach segment [lrange $lengths 0 end-1] {
            lappend excess [expr {$segment - $reach}]
        }
        lappend excess [expr {[lindex $lengths end] - $last_reach}]
        set worst [tcl::mathfunc::max {*}$excess]
        if {$worst <= 0} {
            break
        }
        set index [lsearch -exact -real $excess $worst]
        lassign [lindex $path $index] from_x from_y
        lassign [lindex $path $index+1] to_x to_y
        set path [linsert $path $index+1 [free_point [expr {($from_x + $to_x) / 2.0}] [expr {($from_y + $to_y) / 2.0}]]]
        incr repeaters
    }
    return [list $repeaters [lrange $path [expr {$first_stage ? 1 : 0}] end-1]]
}

proc build_branch {net source_x source_y term {first_stage 0} {reach 0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

    # Drive a macro's clock pin harder and from nearer
    # An SRAM's clock pin takes 25 fF, ten times a BUFx24 input, and on the first 1.1 build a branch's last
    # 60 um into it read up to 136 ps at the typical corner (global-route estimate), as did a tile's. Only that
    # last segment is held to macro_reach: with every segment at 30 um, the sixth start's u_sram_weight4 had no
    # early tap worth its repeaters, was clocked after its drivers, and its input hold cells cost a setup miss.
    set last_reach 0
    if {[[[$term getInst] getMaster] isBlock]} {
        set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
        set reach $::branch_reach
        set last_reach $::macro_reach
    }
    lassign [term_centre $term] x y
    set name [string map {\\ {} . _ / _ [ _ ] _} "[[$term getInst] getName]_[[$term getMTerm] getName]"]
    lassign [branch_points $source_x $source_y $x $y $first_stage $reach $last_reach] repeaters points
    if {[$term getNet] ne "NULL"} {
        $term disconnect
    }
    set input $net
    set stage $first_stage
    foreach point $points {
        lassign $point buffer_x buffer_y
        set suffix [expr {$stage ? "_$stage" : ""}]
        set buffer [odb::dbInst_create $block $master clkbuf_tap_$name$suffix]
        $buffer setLocation [expr {int($buffer_x * $dbu)}] [expr {int($buffer_y * $dbu)}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $input
        set input [odb::dbNet_create $block clknet_tap_$name$suffix]
        $input setSigType CLOCK
        [$buffer findITerm Y] connect $input
        incr stage
    }
    $term connect $input
    return $repeaters
}

# Join a pin to the register tree
# The tap scores its arrival's distance from the target plus a weight in ps for each um to the pin, so that
# a near tap wins over a far one of a slightly better arrival. The branch's buffers, the repeaters added
# around macros included, count into the arrival at the pin, and the target allows for them. At 3 ps/um a
# tap 30 um away cost as much as 90 ps of arrival, and the lockups took late leaves beside the tiles, so the
# SRAMs, the lockups and the clock mux's test input are weighted at 0.5 ps/um, still above what the buffered
# branch's own wire costs. At 1 ps/um three SRAMs took taps with a lead of 28 to 36 ps instead of 100 ps, and
# weight4 missed hold at the fast corner.
proc hang_on_tree {term target {weight 3.0}} {
    lassign [term_centre $term] x y
    set last_reach [expr {[[[$term getInst] getMaster] isBlock] ? $::macro_reach : $::branch_reach}]
    set best {}
    set best_score 1e9
    foreach tap $::tree_taps {
        lassign $tap net tap_x tap_y arrival
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        set buffers [expr {1 + ($distance <= $last_reach ? 0 : int(ceil(($distance - $last_reach) / $::branch_reach)))}]
        set score [expr {abs($arrival + $buffers * $::tap_buffer_delay - $target) + $weight * $distance}]
        # Count the repeaters that the branch will get only where the tap can still win
        if {$score - 4 * $::tap_buffer_delay >= $best_score} {
            continue
        }
        set buffers [expr {1 + [lindex [branch_points $tap_x $tap_y $x $y 0 $::branch_reach $last_reach] 0]}]
        set score [expr {abs($arrival + $buffers * $::tap_buffer_delay - $target) + $weight * $distance}]
        if {$score < $best_score} {
            set best $tap
            set best_score $score
        }
    }
    lassign $best net tap_x tap_y arrival
    set repeaters [build_branch $net $tap_x $tap_y $term]
    return [format "%s at %.1f ps, %.1f um away, %d repeaters" [$net getName] $arrival \
        [expr {abs($tap_x - $x) + abs($tap_y - $y)}] $repeaters]
}

# Mean arrival at the clk registers
set clock_terms {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
        set term [$inst findITerm CLK]
        if {[string match clknet_leaf_*_clk_regs [[$term getNet] getName]]} {
            lappend clock_terms $term
        }
    }
}
set register_mean [mean_arrival $clock_terms]
utl::info FLW 954 [format "post-CTS: mean clk arrival at %d registers %.1f ps" [llength $clock_terms] $register_mean]

# Clock the input port registers ahead of the mean arrival
# The port budgets count from the registers' mean arrival, with a hold budget of 0. On release 1.0 the tree
# builder clocked the activation input registers 58 ps (fast corner) after that mean, so each input took
# four or five hold buffers, whose delay at the slow corner left act_data[32] with +2.0 ps of setup. The
# hold cells are 2.6 times slower at SS than at FF and the tree's BUFx24 only 1.6 times, so every ps by
# which these registers are clocked earlier at FF gains about one ps of setup at SS. A leaf buffer that
# clocks an input port's first registers later than the mean is therefore moved up one level of the tree:
# its input joins the net that feeds its parent buffer, which takes that buffer's delay off its sinks.
# Hanging such leaves on a new branch from an earlier tap made them later, because the near taps stand at
# the leaf's own level and the branch adds a buffer.
# A move also loads the net above, and every register under that net comes later. On the fifth 1.1 start
# the 24 moves raised the mean by 31 ps, and the moved leaves' registers then stood up to 60 ps ahead of it
# (placement estimate), 49.8 ps at sign-off, against sign-off's port skew allowance of 47.2 ps (5% of the
# period). So the latest leaves move first, the mean is measured again after each move, and a move is
# taken back when any moved leaf's earliest register would stand more than port_lead ahead of the mean.
# The estimate here read 5 to 12 ps more than sign-off's extraction for the same registers.
# The fifth start also judged the leaves after the SRAM, lockup and tile branches had loaded the tree, but
# against the mean taken before them, so they looked up to 47 ps late. The moves now come first and the
# branches' taps are collected after them. On the fifth start's tree every move then overshot the bar (48
# to 58 ps) and was taken back, and the port registers stood 24 ps ahead of the mean to 18 ps after it at
# the end of this stage.
set port_lead 38.0
proc leaf_registers {net} {
    set sinks {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal] && [regexp {^(SDF|DFF)} [[[$term getInst] getMaster] getName]]} {
            lappend sinks $term
        }
    }
    return $sinks
}
proc earliest_arrival {nets} {
    set earliest 1e9
    foreach net $nets {
        foreach term [leaf_registers $net] {
            set earliest [expr {min($earliest, [get_property [sta_pin $term] arrival_max_rise])}]
        }
    }
    return $earliest
}
set port_inputs [get_ports {act_valid act_data[*] wgt_valid wgt_data[*] res_ready}]
set port_leaves {}
foreach cell [get_fanout -from $port_inputs -flat -endpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL" && [string match clknet_leaf_*_clk_regs [$net getName]] && $net ni $port_leaves} {
        lappend port_leaves $net
    }
}
set candidates {}
foreach net $port_leaves {
    set sinks [leaf_registers $net]
    if {[llength $sinks]} {
        lappend candidates [list $net [expr {[mean_arrival $sinks] - $register_mean}]]
    }
}
# Each net takes at most moved_limit leaves, so that the nets above stay within the clock slew rule
set raised 0
set taken_back 0
set moved_limit 3
set moved_onto [dict create]
set moved_nets {}
foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    set net [lindex $candidate 0]
    set sinks [leaf_registers $net]
    set leaf NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set leaf [$term getInst]
        }
    }
    if {$leaf eq "NULL" || ![string match BUF* [[$leaf getMaster] getName]]} {
        continue
    }
    set late [expr {[mean_arrival $sinks] - $register_mean}]
    if {$late <= 0} {
        continue
    }
    set input [$leaf findITerm A]
    set parent_net [$input getNet]
    set parent NULL
    foreach term [$parent_net getITerms] {
        if {[$term isOutputSignal]} {
            set parent [$term getInst]
        }
    }
    if {$parent eq "NULL" || ![string match BUF* [[$parent getMaster] getName]]} {
        continue
    }
    set parent_input [$parent findITerm A]
    set upper [[$parent_input getNet] getName]
    if {[dict exists $moved_onto $upper] && [dict get $moved_onto $upper] >= $moved_limit} {
        continue
    }

    # Move the leaf and measure the mean again
    $input disconnect
    $input connect [$parent_input getNet]
    estimate_parasitics -placement
    set mean [mean_arrival $clock_terms]
    set lead [expr {$mean - [earliest_arrival [concat $moved_nets [list $net]]]}]
    if {$lead > $port_lead} {
        $input disconnect
        $input connect $parent_net
        estimate_parasitics -placement
        utl::info FLW 966 [format "post-CTS: %s, %.1f ps after the mean, kept on %s: moved, a register would lead the mean by %.1f ps" \
            [$net getName] $late [$parent_net getName] $lead]
        incr taken_back
        continue
    }
    dict incr moved_onto $upper
    lappend moved_nets $net
    set register_mean $mean
    utl::info FLW 964 [format "post-CTS: %s, %.1f ps after the mean, moved from %s to %s, now %+.1f ps, mean %.1f ps" \
        [$net getName] $late [$parent_net getName] [[$parent_input getNet] getName] \
        [expr {[mean_arrival $sinks] - $mean}] $mean]
    incr raised
}
set register_mean [mean_arrival $clock_terms]
utl::info FLW 965 [format "post-CTS: %d leaf nets clock the input port registers, %d moved up a level, %d kept, mean %.1f ps" \
    [llength $port_leaves] $raised $taken_back $register_mean]

# Collect the register tree taps
# Every load pin of an ungated net of the clk register tree is a tap, with its place and slow arrival, taken
# after the leaf moves above. Nets in skip give none.
proc collect_tree_taps {{skip {}}} {
    set ::tree_taps {}
    foreach net [[ord::get_db_block] getNets] {
        if {![string match clknet_*_clk_regs [$net getName]] && [$net getName] ne "clk_regs" || $net in $skip} {
            continue
        }
        foreach term [$net getITerms] {
            if {[$term isInputSignal] && [[[$term getInst] getMaster] getType] eq "CORE"} {
                lappend ::tree_taps [list $net {*}[term_centre $term] [get_property [sta_pin $term] arrival_max_rise]]
            }
        }
    }
}
collect_tree_taps

# Tap the SRAM clocks
# Each SRAM clock pin joins the register tree 100 ps (slow) before the mean arrival at the flops that drive
# its inputs. That is about 50 ps at the fast corner, where the SRAMs' 50 ps hold is checked, after the
# wire to the large clock pin, and the read paths gain the same time.
set sram_lead 100.0
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set drivers {}
    foreach cell [get_fanin -to $inputs -flat -startpoints_only -only_cells] {
        set driver [sta::sta_to_db_inst $cell]
        if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
            lappend drivers [$driver findITerm CLK]
        }
    }
    if {[llength $drivers] == 0} {
        utl::error FLW 951 "post-CTS: no register drives $name"
    }
    set mean [mean_arrival $drivers]
    set tap [hang_on_tree [$inst findITerm clk] [expr {$mean - $sram_lead}] 0.5]
    utl::info FLW 953 [format "post-CTS: %s clock on %s, its drivers at %.1f ps" $name $tap $mean]
}

# Move the tile lockups beside the tile pins
# A lockup opens on the falling edge, so in func the half cycle to the tile's scan_in must not carry the
# wire from the last top flop. Each latch is moved to its tile pin and clocked 100 ps ahead of the
# registers, which only widens its hold window on the side of the top flop that feeds it.
set lockup_lead 100.0
foreach inst [$block getInsts] {
    if {![string match chain*_lockup* [$inst getName]]} {
        continue
    }
    set tile_pin NULL
    foreach term [[[$inst findITerm Q] getNet] getITerms] {
        if {[[[$term getInst] getMaster] getName] eq "bsa_tile"} {
            set tile_pin $term
        }
    }
    if {$tile_pin eq "NULL"} {
        continue
    }
    lassign [term_centre $tile_pin] x y
    $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    set tap [hang_on_tree [$inst findITerm CLK] [expr {$register_mean - $lockup_lead}] 0.5]
    utl::info FLW 955 "post-CTS: [$inst getName] moved to [[$tile_pin getInst] getName]/[[$tile_pin getMTerm] getName], clock on $tap"
}
estimate_parasitics -placement

# Hang the tiles' clock pins on the register tree
# The tree builder takes a tile's clk pin for a sink without the tile's own insertion delay. It drove two
# tiles from high in the tree over 150 um of wire, and flat timing then read the tiles' registers 40 to 70 ps
# ahead of the top's, which broke hold on the unload paths into the merge unit. Each tile's clk pin joins
# the tap where the tile's registers, BSA_TILE_LATENCY (slow corner) behind the pin, meet the top's mean
# arrival.
set tile_latency $::env(BSA_TILE_LATENCY)
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "bsa_tile"} {
        set tap [hang_on_tree [$inst findITerm clk] [expr {$register_mean - $tile_latency}] 0.5]
        utl::info FLW 958 "post-CTS: [$inst getName]/clk on $tap"
    }
}

# Remove the tree buffers that drive nothing now
proc remove_idle_clock_buffers {} {
    set removed 0
    while 1 {
        set idle {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [llength [$net getITerms]] == 1
                && [llength [$net getBTerms]] == 0} {
                lappend idle $inst $net
            }
        }
        if {![llength $idle]} {
            break
        }
        foreach {inst net} $idle {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        }
    }
    return $removed
}
set removed [remove_idle_clock_buffers]
utl::info FLW 959 "post-CTS: $removed clock buffers without loads removed"

# Buffer the tree builder's long wires
# The tree builder can hang a lone sink on a net whose driver stands far away: the reset synchronizer of the
# register domain sat 94 um from its driver, on a net with no repeater, and read 103 ps of clock slew at the
# typical corner. Every load of a tree net, the tree's own buffers included, whose route around the macros
# is longer than branch_reach gets repeaters along that route, at most branch_reach apart, and no buffer at
# the driver, so that the repeaters' delay about cancels the wire's and the load keeps its arrival. A tree
# buffer's load has its own reach, tree_reach: at 100 um a trial of this stage left 63 tree pins over 60 ps
# at the typical corner at global route, on 12 nets, and at 60 um 25 pins on 5 nets. The branches built
# above already have their repeaters.
set long_loads {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]
        || [string match clknet_tap_* [$net getName]]} {
        continue
    }
    set driver NULL
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        }
    }
    if {$driver eq "NULL"} {
        continue
    }
    lassign [term_centre $driver] driver_x driver_y
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        lassign [term_centre $term] x y
        set distance [route_length [route_points $driver_x $driver_y $x $y]]
        set reach [expr {[regexp {^(BUF|INV)} [[[$term getInst] getMaster] getName]] ? $::tree_reach : $::branch_reach}]
        if {$distance > $reach} {
            lappend long_loads [list $net $driver_x $driver_y $term $distance $reach]
        }
    }
}
foreach load $long_loads {
    lassign $load net driver_x driver_y term distance reach
    set repeaters [build_branch $net $driver_x $driver_y $term 1 $reach]
    utl::info FLW 960 [format "post-CTS: %s/%s on %s, %.1f um of route from its driver, given %d repeaters" \
        [[$term getInst] getName] [[$term getMTerm] getName] [$net getName] $distance $repeaters]
}
utl::info FLW 961 "post-CTS: [llength $long_loads] long tree loads given repeaters"
estimate_parasitics -placement

# Split the heavily loaded tree nets
# Level-5 nets of the register tree drive 9 to 18 BUFx24 leaf buffers, whose inputs take most of the net's
# capacitance: on the fifth 1.1 start seven of them read up to 98 ps at the typical corner at sign-off, and a
# trial of this stage read 89 ps at global route on one with twelve loads clustered 40 to 60 um from its
# driver. A net whose slowest load reads more than split_slew at the slow corner (placement estimate, which
# read 1 to 7 ps above the typical corner's global-route figure there) gets a twin of its driver beside it,
# fed from the same net, and the twin takes the half of the loads on one side of the median of the loads'
# longer spread. Both halves keep the driver's stage count, so the arrivals move by a few ps only.
set split_slew 55.0
proc load_slew {term} {
    set pin [sta_pin $term]
    return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || ![string match clknet_* [$net getName]]} {
        continue
    }
    set driver NULL
    set loads {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver $term
        } elseif {[$term isInputSignal]} {
            lappend loads $term
        }
    }
    if {$driver eq "NULL" || [llength $loads] < 4 || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set slowest 0.0
    foreach term $loads {
        set slowest [expr {max($slowest, [load_slew $term])}]
    }
    if {$slowest <= $split_slew} {
        continue
    }

    # Halve the loads along their longer spread
    set xs {}
    set ys {}
    foreach term $loads {
        lassign [term_centre $term] x y
        lappend xs $x
        lappend ys $y
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set ordered {}
    foreach term $loads {
        lappend ordered [list $term [lindex [term_centre $term] $axis]]
    }
    set ordered [lsort -real -index 1 $ordered]
    set moved [lrange $ordered [expr {[llength $ordered] / 2}] end]

    # Place the twin beside the driver
    set source [$driver getInst]
    set twin [odb::dbInst_create $block [$source getMaster] [$source getName]_twin]
    $twin setLocation {*}[$source getLocation]
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$source findITerm A] getNet]
    set twin_net [odb::dbNet_create $block [$net getName]_twin]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach item $moved {
        set term [lindex $item 0]
        $term disconnect
        $term connect $twin_net
    }
    utl::info FLW 974 [format "post-CTS: %s, %d loads up to %.1f ps, %d moved to %s" [$net getName] \
        [llength $loads] $slowest [llength $moved] [$twin getName]]
    incr split
}
estimate_parasitics -placement
utl::info FLW 975 "post-CTS: $split tree nets split"

# Balance the register domain's test clock
# In scan, clk reaches the register domain through the clock mux and a short tree of its own, about 350 ps
# before it reaches the core registers, and every crossing then needs hold buffers in shift and capture.
# The mux's test input is moved to a tap of the register tree that evens out the two. Weighted at 3 ps/um,
# the nearest taps were too late, and the domain stayed 106 ps behind the core registers, which cost 290
# hold buffers in shift.
set mux_input [[$block findInst u_reg_clk_mux.u_mux] findITerm B1]
set register_domain {}
foreach inst [$block getInsts] {
    if {[regexp {^SDFH} [[$inst getMaster] getName]] && [string match u_reg_cdc.* [$inst getName]]} {
        set term [$inst findITerm CLK]
        if {![string match clknet_*_clk_regs [[$term getNet] getName]]} {
            lappend register_domain $term
        }
    }
}
set ::env(SIGNOFF_MODE) shift
read_sdc $::env(BSA_SDC)
set domain_mean [mean_arrival $register_domain]
set mux_arrival [get_property [sta_pin $mux_input] arrival_max_rise]
set target [expr {$register_mean - ($domain_mean - $mux_arrival)}]
set tap [hang_on_tree $mux_input $target 0.5]
estimate_parasitics -placement
utl::info FLW 956 [format "post-CTS: register domain at %.1f ps in scan, test clock moved to %s, now %.1f ps" \
    $domain_mean $tap [mean_arrival $register_domain]]
unset ::env(SIGNOFF_MODE)
read_sdc $::env(BSA_SDC)

# Balance the port registers on the finished tree
# Sign-off's port skew limit is 47.17 ps at the slow corner (5% of the period). The target leaves room for
# the estimate, which read the latest and earliest port registers of the routed base of release 1.4 within
# 4 ps, and for the ECO.
source [file join [file dirname $::env(POST_CTS_TCL)] balance_port_clocks.tcl]
set port_target 32.0
balance_port_registers $clock_terms $port_target $::tree_reach $split_slew

# Keep the repairs off the port nets
# Hold repair put its buffers between an input pin and the port buffer, which then stood behind them and no
# longer at the pin. The port nets stay untouched from here on, the ECO's included, so the buffers go
# behind the port buffer.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK}} {
        $net setDoNotTouch 1
    }
}

# Repair setup in func
repair_timing_helper -setup

# Repair hold in func with the smallest delay cell
# Hold repair picks one buffer for the whole design by delay per area (BUFx2 here). Most endpoints need one
# buffer, so HB1xp67, the kit's smallest cell, is the only buffer left to it. The platform bars it with
# every *xp* cell.
set other_buffers [get_lib_cells {*/BUF* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use $other_buffers
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
repair_timing_helper -hold

# Repair hold in the other modes
# The flow holds func by case analysis, so shift, capture and bist paths are repaired here one mode at a
# time. Capture times the register domain on clk, and shift times the chains and their lockup latches.
foreach mode {shift capture bist} {
    set ::env(SIGNOFF_MODE) $mode
    read_sdc $::env(BSA_SDC)
    puts "post-CTS: hold repair in $mode"
    repair_timing_helper -hold
}
unset ::env(SIGNOFF_MODE)
read_sdc $::env(BSA_SDC)
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)

# Legalize and report
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
