# Port register clock balancing
# Sign-off holds every register on a port path within 5% of the period of its clock's mean arrival. The
# post-CTS stage changes the tree after the builder has balanced it: branch taps, repeaters on long tree
# loads, split nets and the test clock's move add stages or load to some branches and not to others. This
# pass runs after all of them, on the finished tree. It takes the registers on the paths of every signal
# port but the clock inputs, found by query, that hang on the register tree of clk, and moves tree inputs
# between levels until each stands within port_target of the mean:
#   - a late register's leaf buffer, or one of the two tree buffers above it, takes its input from the net
#     that feeds its driver, which takes that driver's stage off the branch;
#   - an early register's leaf buffer takes its input from the output of a sibling buffer, which adds one.
# A move adds no cell, and is tried only where the moved input lies within reach of the new net's driver
# along a route around the macros: a longer load needs repeaters for the clock slew rule, and their delay
# takes back what the move gains. Each round tries the moves on the paths of the three latest and three
# earliest registers and keeps the one that most lowers the summed excess over port_target, unless the new
# net's slowest load would pass slew_limit. Where no move helps, the worst leaf is hung on a new branch
# (rehang_leaf). The estimate is placement's at the slow corner, as in the rest of this stage.

# Return a net's driving terminal, or NULL
proc net_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

# Return whether an instance is a buffer of the clock tree
proc tree_buffer {inst} {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        return 0
    }
    set output [[$inst findITerm Y] getNet]
    return [expr {$output ne "NULL" && [$output getSigType] eq "CLOCK"}]
}

# Collect the clock pins of the registers on port paths
# Every signal port but the clocks' sources counts, inputs by their fan-out's endpoints and outputs by their fan-in's
# startpoints, as sign-off finds them. Only registers on the register tree of clk are balanced here: the
# register and TAP clocks have trees of their own.
proc port_register_terms {} {
    set sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend sources [get_full_name $source]
        }
    }
    set inputs {}
    set outputs {}
    foreach port [get_ports *] {
        if {[get_full_name $port] in $sources || [[sta::sta_to_db_port $port] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    set pins [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled]
    lappend pins {*}[get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]
    set terms {}
    foreach pin $pins {
        if {[$pin is_top_level_port]} {
            continue
        }
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {![regexp {^(SDF|DFF|DLL)} [[$inst getMaster] getName]]} {
            continue
        }
        set term [$inst findITerm CLK]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            continue
        }
        if {[string match clknet_*_clk_regs [[$term getNet] getName]] && $term ni $terms} {
            lappend terms $term
        }
    }
    return $terms
}

# Return the summed excess over the target, the mean, and the registers ordered by their offset
proc port_offsets {port_terms clock_terms target} {
    set mean [mean_arrival $clock_terms]
    set excess 0.0
    set offsets {}
    foreach term $port_terms {
        set offset [expr {[get_property [sta_pin $term] arrival_max_rise] - $mean}]
        set excess [expr {$excess + max(0.0, abs($offset) - $target)}]
        lappend offsets [list $term $offset]
    }
    return [list $excess $mean [lsort -real -index 1 $offsets]]
}

# Return whether a load pin lies within reach of a net's driver
proc within_reach {net term reach} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
        return 0
    }
    lassign [term_centre $driver] driver_x driver_y
    lassign [term_centre $term] x y
    return [expr {[route_length [route_points $driver_x $driver_y $x $y]] <= $reach}]
}

# List the moves on one register's clock path, each as input, old net and new net
proc balance_moves {term late reach} {
    set moves {}
    set driver [net_driver [$term getNet]]
    if {$driver eq "NULL"} {
        return {}
    }
    set node [$driver getInst]
    if {$late} {
        # Raise the leaf or one of the two buffers above it
        for {set level 0} {$level < 3} {incr level} {
            if {![tree_buffer $node]} {
                break
            }
            set input [$node findITerm A]
            set parent_driver [net_driver [$input getNet]]
            if {$parent_driver eq "NULL" || ![tree_buffer [$parent_driver getInst]]} {
                break
            }
            set parent [$parent_driver getInst]
            set upper [[$parent findITerm A] getNet]
            if {[net_driver $upper] ne "NULL" && [within_reach $upper $input $reach]} {
                lappend moves [list $input [$input getNet] $upper]
            }
            set node $parent
        }
    } elseif {[tree_buffer $node]} {
        # Lower the leaf onto a sibling's output
        set input [$node findITerm A]
        foreach sibling_input [[$input getNet] getITerms] {
            set sibling [$sibling_input getInst]
            if {$sibling eq $node || ![$sibling_input isInputSignal] || ![tree_buffer $sibling]} {
                continue
            }
            set lower [[$sibling findITerm Y] getNet]
            if {[within_reach $lower $input $reach]} {
                lappend moves [list $input [$input getNet] $lower]
            }
        }
    }
    return $moves
}

# Return the slowest slew at a net's loads
proc net_load_slew {net} {
    set slowest 0.0
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            set slowest [expr {max($slowest, [load_slew $term])}]
        }
    }
    return $slowest
}

# Hang the worst leaf that no move mends on a new branch
# The leaf's input leaves its net, the repeaters that fed only it are removed, and it joins the tap of the
# register tree whose arrival, with the new branch's buffers, best meets the arrival that puts the leaf's
# furthest register at the mean (hang_on_tree, weighted 0.5 ps/um as the SRAMs are). Each leaf is hung once.
proc rehang_leaf {offsets port_target rehung_name} {
    upvar $rehung_name rehung
    set worst {}
    foreach item $offsets {
        lassign $item term offset
        set driver [net_driver [$term getNet]]
        if {abs($offset) <= $port_target || $driver eq "NULL" || ![tree_buffer [$driver getInst]]
            || [[$term getNet] getName] in $rehung} {
            continue
        }
        if {![llength $worst] || abs($offset) > abs([lindex $worst 1])} {
            set worst [list $term $offset]
        }
    }
    if {![llength $worst]} {
        return 0
    }
    lassign $worst term offset
    set leaf [[net_driver [$term getNet]] getInst]
    set input [$leaf findITerm A]
    set target [expr {[get_property [sta_pin $input] arrival_max_rise] - $offset}]
    set old [[$input getNet] getName]
    lappend rehung [[$term getNet] getName]
    $input disconnect
    set removed [remove_idle_clock_buffers]
    estimate_parasitics -placement
    collect_tree_taps [list [$term getNet]]
    set tap [hang_on_tree $input $target 0.5]
    estimate_parasitics -placement
    utl::info FLW 984 [format "post-CTS: %s, %+.1f ps from the mean, left %s (%d repeaters removed) for %s" \
        [[$term getNet] getName] $offset $old $removed $tap]
    return 1
}

proc balance_port_registers {clock_terms port_target reach slew_limit {rounds 40} {paths 3}} {
    set rehung {}
    set port_terms [port_register_terms]
    if {![llength $port_terms]} {
        utl::error FLW 980 "post-CTS: no register on a port path hangs on the register tree"
    }
    lassign [port_offsets $port_terms $clock_terms $port_target] excess mean offsets
    utl::info FLW 981 [format "post-CTS: %d port registers, %.1f to %+.1f ps from the mean %.1f ps, %.1f ps over %.1f ps" \
        [llength $port_terms] [lindex $offsets 0 1] [lindex $offsets end 1] $mean $excess $port_target]
    set moved 0
    for {set round 0} {$round < $rounds && $excess > 0} {incr round} {
        # Gather the moves of the latest and earliest registers' paths
        set moves {}
        set seen {}
        set latest [lreverse $offsets]
        foreach side [list $latest $offsets] {
            set taken 0
            foreach item $side {
                lassign $item term offset
                if {abs($offset) <= $port_target || $taken >= $paths} {
                    break
                }
                set leaf [[$term getNet] getName]
                if {$leaf in $seen} {
                    continue
                }
                lappend seen $leaf
                incr taken
                foreach move [balance_moves $term [expr {$offset > 0}] $reach] {
                    if {$move ni $moves} {
                        lappend moves $move
                    }
                }
            }
        }

        # Try each move and keep the best
        set best {}
        set best_excess $excess
        foreach move $moves {
            lassign $move input old new
            $input disconnect
            $input connect $new
            estimate_parasitics -placement
            set trial [lindex [port_offsets $port_terms $clock_terms $port_target] 0]
            set slew [net_load_slew $new]
            $input disconnect
            $input connect $old
            if {$slew <= $slew_limit && $trial < $best_excess - 0.5} {
                set best $move
                set best_excess $trial
            }
        }
        if {![llength $best]} {
            estimate_parasitics -placement
            if {[rehang_leaf $offsets $port_target rehung]} {
                lassign [port_offsets $port_terms $clock_terms $port_target] excess mean offsets
                incr moved
                continue
            }
            break
        }
        lassign $best input old new
        $input disconnect
        $input connect $new
        estimate_parasitics -placement
        lassign [port_offsets $port_terms $clock_terms $port_target] excess mean offsets
        incr moved
        utl::info FLW 982 [format "post-CTS: %s/A moved from %s to %s, %.1f to %+.1f ps, %.1f ps over" \
            [[$input getInst] getName] [$old getName] [$new getName] [lindex $offsets 0 1] [lindex $offsets end 1] $excess]
    }
    utl::info FLW 983 [format "post-CTS: port registers balanced by %d moves, %.1f to %+.1f ps from the mean %.1f ps, %.1f ps over %.1f ps" \
        $moved [lindex $offsets 0 1] [lindex $offsets end 1] $mean $excess $port_target]
    return $moved
}
