# ECO on the routed database

source $::env(SCRIPTS_DIR)/util.tcl

# Report timing and electrical figures per corner
proc report_eco {stage} {
    foreach corner $::env(CORNERS) {
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_slew -violators -max_count 100000
        set slews [regexp -all {VIOLATED} [sta::redirect_string_end]]
        sta::redirect_string_begin
        report_check_types -scenes $corner -max_capacitance -violators -max_count 100000
        set caps [regexp -all {VIOLATED} [sta::redirect_string_end]]
        set setup [format %.1f [sta::worst_slack -max -scene $corner]]
        set hold [format %.1f [sta::worst_slack -min -scene $corner]]
        puts "eco $stage: $corner setup $setup ps, hold $hold ps, $slews slew and $caps capacitance violators"
    }
    report_check_types -max_slew -max_capacitance -violators -max_count 10
}

# Find the parasitics of each corner
# ECO_PARASITICS is sign-off's parasitics folder (SS.spef, FF.spef) or one SPEF for every corner, such as
# the flow's own 6_final.spef, since the kit has a single set of extraction rules.
set parasitics $::env(ECO_PARASITICS)
set corner_codes {slow SS fast FF typical TT}
set spef_files [dict create]
foreach corner $::env(CORNERS) {
    if {[file isdirectory $parasitics]} {
        set spef $parasitics/[dict get $corner_codes $corner].spef
    } else {
        set spef $parasitics
    }
    if {![file readable $spef]} {
        error "eco: no parasitics for corner $corner, $spef cannot be read"
    }
    dict set spef_files $corner $spef
}

# Load the routed database with both corners
source_env_var_if_exists PLATFORM_TCL
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach library $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $library
    }
}
log_cmd read_db $::env(ECO_DB)
source $::env(LAYER_PARASITICS_FILE)

# Annotate the parasitics, then read the constraints
# The port budgets take their reference registers from the clock arrivals when the SDC is read, so the
# extraction comes first, as in sign-off. A net that the SDC has timed keeps its reduced model, so the SPEF is
# read again after it.
dict for {corner spef} $spef_files {
    log_cmd read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(BSA_SDC)
set_propagated_clock [all_clocks]
dict for {corner spef} $spef_files {
    log_cmd read_spef -corner $corner $spef
}

# Check that every loaded net is annotated
# A SPEF of another database leaves nets bare, and bare nets read as fast and clean. Only outputs that drive
# nothing (the tree's dummy loads) may stay unannotated, and no net may be annotated in part.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated drivers} $annotation all bare]} {
    error "eco: the parasitic annotation report cannot be read"
}
set block [ord::get_db_block]
set unannotated [string range $annotation 0 [string first partially $annotation]]
foreach {line name} [regexp -all -inline -line {^ (\S+)$} $unannotated] {
    set name [string map {\\ {}} $name]
    set term [$block findITerm $name]
    if {$term eq "NULL"} {
        set term [$block findBTerm $name]
    }
    if {$term eq "NULL" || ([$term getNet] ne "NULL" && [[$term getNet] getTermCount] > 1)} {
        puts "eco: $name drives loads without parasitics"
        incr bare
    }
}
if {$bare} {
    error "eco: $bare drivers without full parasitics in $parasitics"
}

if {[env_var_equals ECO_REPORT_ONLY 1]} {
    report_eco result
    exit
}
report_eco before

# Threshold-voltage swaps without a new route
# With ECO_VT_SWAP_ONLY set, setup and hold are repaired only by swapping cells between the kit's RVT, LVT
# and SLVT flavours, which share their outline and pins, so the routed wires stay as they are and no
# detailed route runs. Setup works to ECO_SETUP_MARGIN at the slow corner and hold to ECO_HOLD_MARGIN at
# the fast one; a cell on a hold path is slowed only where every path through it keeps the setup margin.
if {[env_var_equals ECO_VT_SWAP_ONLY 1]} {
    source [file join [file dirname [file normalize [info script]]] vt_swap.tcl]

    # Annotate the extraction again after each round of swaps
    # A swap drops the parasitics of the cell's nets, and the timer then reads those nets far off (-886 ps
    # of setup on the tile, against +7.4 ps on the written database). The wires do not change, so the
    # extraction still holds.
    set ::vt_spef_files $spef_files
    proc vt_refresh {} {
        dict for {corner spef} $::vt_spef_files {
            read_spef -corner $corner $spef
        }
    }
    set outlines [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        dict set outlines [$inst getName] [list [$master getWidth] [$master getHeight] [$inst getLocation]]
    }
    set setup_margin [expr {[env_var_exists_and_non_empty ECO_SETUP_MARGIN] ? $::env(ECO_SETUP_MARGIN) : 0}]
    vt_swap_setup $setup_margin $::env(ECO_HOLD_MARGIN)
    vt_swap_hold $::env(ECO_HOLD_MARGIN) $setup_margin

    # Move one cell by a site on request, to see the check below fail (make tile-eco-swap-negative)
    if {[env_var_equals ECO_VT_SWAP_NEGATIVE 1]} {
        set inst [lindex [$block getInsts] 0]
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + 54}] $y
    }

    # Check that no cell changed its outline or place
    set moved 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set outline [list [$master getWidth] [$master getHeight] [$inst getLocation]]
        if {![dict exists $outlines [$inst getName]] || [dict get $outlines [$inst getName]] ne $outline} {
            puts "eco: [$inst getName] was added, moved or changed its outline"
            incr moved
        }
    }
    if {$moved || [dict size $outlines] != [llength [$block getInsts]]} {
        error "eco: a swap-only ECO changed $moved cells' outlines or places"
    }
    report_eco "after (swaps only, wires unchanged)"
    report_checks -path_delay max -group_path_count 1 -fields {slew cap} -digits 1
    report_checks -path_delay min -group_path_count 1 -fields {slew cap} -digits 1
    write_db $::env(RESULTS_DIR)/6_1_fill.odb
    write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# List each net's pins with their cells and places
proc net_pins {block} {
    set pins [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set terms {}
        foreach term [$net getITerms] {
            set inst [$term getInst]
            lappend terms [list [$inst getName] [[$term getMTerm] getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient]]
        }
        dict set pins [$net getName] [lsort $terms]
    }
    return $pins
}

# Record the cells and pins before the changes
log_cmd remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins $block]

log_cmd source $::env(FASTROUTE_TCL)
log_cmd global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)

# Estimate only what changes
# Untouched nets keep sign-off's parasitics, and every net that the repair creates or changes gets a
# placement estimate.
est::set_parasitics_src placement

# Move the drivers of slow clock nets to their loads
# The clock-tree rule holds every tree pin to 60 ps at the typical corner. On release 1.2 the end of the
# branch into u_sram_weight5's 25 fF clock pin read 60.2 ps (run record closure_10_release_1_2), and the
# base of 1.3 read 67.6 ps at the leaf buffers of clknet_5_8_0_clk_regs_twin, whose driver stood beside its
# twin, 25 um right of its six loads and up to 25 um below them. With ECO_CLOCK_PIN_SLEW set, the buffer that
# drives a clock net alone is moved to its loads' centre, or 1 um outside the macro that holds that centre,
# wherever a load's transition at the slow corner, which is never below the typical one, exceeds that figure.
# The long wire then ends on the buffer's single input, which is repeated where it grows too long (below).
proc outside_macros {x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
            continue
        }
        set moves [list [list [expr {[$box xMin] - $dbu}] $y [expr {$x - [$box xMin]}]] \
            [list [expr {[$box xMax] + $dbu}] $y [expr {[$box xMax] - $x}]] \
            [list $x [expr {[$box yMin] - $dbu}] [expr {$y - [$box yMin]}]] \
            [list $x [expr {[$box yMax] + $dbu}] [expr {[$box yMax] - $y}]]]
        return [lrange [lindex [lsort -integer -index 2 $moves] 0] 0 1]
    }
    return [list $x $y]
}
proc worst_load_slew {net} {
    set worst 0
    set worst_pin ""
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set name "[[$term getInst] getName]/[[$term getMTerm] getName]"
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property [get_pins [string map {\\ {}} $name]] $property]
            if {$value ne "" && $value > $worst} {
                set worst $value
                set worst_pin $name
            }
        }
    }
    return [list $worst $worst_pin]
}
set moved_names {}
set repeat_inputs {}
if {[env_var_exists_and_non_empty ECO_CLOCK_PIN_SLEW]} {
    set dbu [$block getDbUnitsPerMicron]
    set moves {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        lassign [worst_load_slew $net] slew pin
        if {$slew <= $::env(ECO_CLOCK_PIN_SLEW)} {
            continue
        }
        set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
        set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
        if {[llength $drivers] != 1 || [llength [$net getBTerms]] != 0
            || ![string match BUF* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            puts [format "eco: clock net %s reads %.1f ps at %s and has no single buffer to move" \
                [$net getName] $slew $pin]
            continue
        }
        lappend moves [list $net [[lindex $drivers 0] getInst] $loads $slew $pin]
    }
    foreach move $moves {
        lassign $move net buffer loads slew pin
        set x 0
        set y 0
        foreach term $loads {
            lassign [$term getAvgXY] valid term_x term_y
            set x [expr {$x + $term_x}]
            set y [expr {$y + $term_y}]
        }
        lassign [outside_macros [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]] x y
        lassign [$buffer getLocation] old_x old_y
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED
        lappend moved_names [$buffer getName]
        puts [format "eco: %s moved %.1f um to the %d loads of %s (%.1f ps at %s against %.1f ps)" \
            [$buffer getName] [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $dbu}] [llength $loads] \
            [$net getName] $slew $pin $::env(ECO_CLOCK_PIN_SLEW)]
        lappend repeat_inputs [list $buffer $x $y]
    }
    puts "eco: [llength $moved_names] clock net drivers moved"

    # Repeat the long input wires of the moved buffers
    # A move lengthens the buffer's input wire by as much as it shortens the wire to its loads, and an input
    # wire of about 100 um breaks the clock slew rule. So where the line from the input net's driver to the
    # moved buffer is longer than ECO_CLOCK_REACH, the 60 um at which the post-CTS stage repeats the tree's
    # wires, buffers of the moved buffer's cell go in at even steps along it, the last one driving the moved
    # buffer.
    set reach [expr {$::env(ECO_CLOCK_REACH) * $dbu}]
    set clock_repeaters 0
    foreach repeat $repeat_inputs {
        lassign $repeat buffer x y
        set input [lindex [lmap term [$buffer getITerms] {if {[$term isInputSignal]} {set term} else continue}] 0]
        set sources [lmap term [[$input getNet] getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
        if {[llength $sources] != 1} {
            puts "eco: FAIL, the input net of moved clock buffer [$buffer getName] has no single driver"
            exit 1
        }
        lassign [[lindex $sources 0] getAvgXY] valid source_x source_y
        set length [expr {abs($x - $source_x) + abs($y - $source_y)}]
        set count [expr {int(ceil(double($length) / $reach)) - 1}]
        set load $input
        for {set step $count} {$step >= 1} {incr step -1} {
            set fraction [expr {double($step) / ($count + 1)}]
            lassign [outside_macros [expr {int($source_x + $fraction * ($x - $source_x))}] \
                [expr {int($source_y + $fraction * ($y - $source_y))}]] step_x step_y
            insert_buffer -buffer_cell [[$buffer getMaster] getName] \
                -load_pins [sta::find_pin [[$load getInst] getName]/[[$load getMTerm] getName]] \
                -location [list [ord::dbu_to_microns [expr {int($step_x)}]] [ord::dbu_to_microns [expr {int($step_y)}]]] \
                -buffer_name eco_clock_repeater -net_name eco_clock_net
            [$load getNet] setSigType CLOCK
            set repeater [[lindex [lmap term [[$load getNet] getITerms] \
                {if {[$term isOutputSignal]} {set term} else continue}] 0] getInst]
            set load [lindex [lmap term [$repeater getITerms] {if {[$term isInputSignal]} {set term} else continue}] 0]
            incr clock_repeaters
        }
        if {$count > 0} {
            puts [format "eco: %d repeaters on the %.1f um input wire of %s" $count [expr {double($length) / $dbu}] \
                [$buffer getName]]
        }
    }
    puts "eco: $clock_repeaters clock repeaters added"
}

# Leave the repairs to the next ECO in a clock-only pass
# With ECO_CLOCK_ONLY set, only the clock moves above are made and routed, so that the ECO after it repairs
# on the extraction of the moved clocks rather than on their estimate.
set repairs [expr {![env_var_equals ECO_CLOCK_ONLY 1]}]

# Split high-fanout nets that break the slew limit
# The flow's wire estimate reads such long, resistive nets at about half their extracted slew, so repair_design
# puts a single repeater at the driver that keeps every load. Their loads are split by place into groups of at
# most ECO_SPLIT_LOADS, each behind a buffer at its centre. The buffers and their nets take different names,
# because a SPEF net that shares its name with an instance is read as that instance's pins and left bare.
proc split_groups {terms size} {
    if {[llength $terms] <= $size} {
        return [list $terms]
    }
    set places [lmap term $terms {list $term {*}[lrange [$term getAvgXY] 1 2]}]
    set xs [lmap place $places {lindex $place 1}]
    set ys [lmap place $places {lindex $place 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lmap place [lsort -integer -index $axis $places] {lindex $place 0}]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]]
}

set slew_margin $::env(ECO_SLEW_MARGIN)
set split_loads $::env(ECO_SPLIT_LOADS)
set split_nets 0
foreach net [$block getNets] {
    if {!$repairs || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
        continue
    }
    set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
    if {[llength $loads] <= $split_loads} {
        continue
    }
    sta::redirect_string_begin
    report_check_types -max_slew -net [sta::find_net [$net getName]] -max_count 1 -digits 2
    set check [sta::redirect_string_end]
    if {![regexp {\n\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:VIOLATED|MET)\)} $check all limit slew]
        || $slew <= $limit * (1 - $slew_margin / 100.0)} {
        continue
    }
    set groups [split_groups $loads $split_loads]
    puts "eco: splitting [$net getName] ([llength $loads] loads, $slew ps against $limit ps) into [llength $groups] groups"
    foreach group $groups {
        set x 0
        set y 0
        foreach term $group {
            lassign [$term getAvgXY] valid term_x term_y
            set x [expr {$x + $term_x}]
            set y [expr {$y + $term_y}]
        }
        set location [list [ord::dbu_to_microns [expr {$x / [llength $group]}]] \
            [ord::dbu_to_microns [expr {$y / [llength $group]}]]]
        set pins [lmap term $group {sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]}]
        insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -load_pins $pins -location $location \
            -buffer_name eco_split -net_name eco_split_net
    }
    incr split_nets
}
puts "eco: $split_nets nets split"

# Put a repeater halfway along long nets of few loads that break the slew limit
# A bus wire beside its neighbours carries about twice the estimate's capacitance in coupling, so
# repair_design, which estimates the nets that it changes, leaves such a net over the limit once routed (the
# spine's out_data[19] kept 334 ps). With ECO_LONG_WIRE_REPEATERS set, an ECO_REPEATER_BUFFER goes halfway
# between the driver and the loads' centre of each such net. Where that point lies over a tile, the legalizer
# moves the repeater back beside the driver, and the repeater then drives the whole wire alone: a BUFx4f there
# left four loads 97 um away at 327 ps, a BUFx12f at 289 ps.
#
# With ECO_SETUP_WIRE_DELAY set as well, a net of a path short of ECO_SETUP_MARGIN whose extracted wire takes
# longer than that to one of its loads gets the same repeater, whatever its slew. The routed base of commit
# 5b04089 read -19.3 ps on the BIST write data of u_sram_weight4, where a BUFx3 and an AND2x4 drove wires of
# 72 and 87 ps at 237 and 265 ps of slew, under the slew rule's threshold. Setup repair resized the buffer,
# read +5.9 ps on its estimate of the changed nets and -23.0 ps once routed (run record closure_07_release).
set setup_wires [dict create]
if {$repairs && [env_var_equals ECO_LONG_WIRE_REPEATERS 1] && [env_var_exists_and_non_empty ECO_SETUP_WIRE_DELAY]
    && [env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    foreach end [find_timing_paths -path_delay max -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $::env(ECO_SETUP_MARGIN)] {
        set previous_pin ""
        set previous_arrival 0
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous_pin ne "" && [get_property $previous_pin direction] eq "output"
                && [get_property $pin direction] eq "input"} {
                set wire [expr {$arrival - $previous_arrival}]
                set name [string map {\\ {}} [get_full_name [get_nets -of_objects $pin]]]
                if {$wire > $::env(ECO_SETUP_WIRE_DELAY)
                    && (![dict exists $setup_wires $name] || [dict get $setup_wires $name] < $wire)} {
                    dict set setup_wires $name $wire
                }
            }
            set previous_pin $pin
            set previous_arrival $arrival
        }
    }
    puts "eco: [dict size $setup_wires] nets of paths short of $::env(ECO_SETUP_MARGIN) ps of setup with a wire over $::env(ECO_SETUP_WIRE_DELAY) ps"
}
set long_wires 0
if {$repairs && [env_var_equals ECO_LONG_WIRE_REPEATERS 1]} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] eq "CLOCK"} {
            continue
        }
        set loads [lmap term [$net getITerms] {if {[$term isInputSignal]} {set term} else continue}]
        set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
        if {[llength $loads] == 0 || [llength $loads] > $split_loads || [llength $drivers] != 1} {
            continue
        }
        sta::redirect_string_begin
        report_check_types -max_slew -net [sta::find_net [$net getName]] -max_count 1 -digits 2
        set check [sta::redirect_string_end]
        set wire_name [string map {\\ {}} [$net getName]]
        if {[dict exists $setup_wires $wire_name]} {
            set reason [format "a %.1f ps wire on a path short of setup" [dict get $setup_wires $wire_name]]
        } elseif {[regexp {\n\S+\s+([\d.]+)\s+([\d.]+)\s+-?[\d.]+ \((?:VIOLATED|MET)\)} $check all limit slew]
            && $slew > $limit * (1 - $slew_margin / 100.0)} {
            set reason "$slew ps against $limit ps"
        } else {
            continue
        }
        lassign [[lindex $drivers 0] getAvgXY] valid driver_x driver_y
        set x 0
        set y 0
        foreach term $loads {
            lassign [$term getAvgXY] valid term_x term_y
            set x [expr {$x + $term_x}]
            set y [expr {$y + $term_y}]
        }
        set x [expr {($driver_x + $x / [llength $loads]) / 2}]
        set y [expr {($driver_y + $y / [llength $loads]) / 2}]
        set pins [lmap term $loads {sta::find_pin [[$term getInst] getName]/[[$term getMTerm] getName]}]
        puts "eco: repeater on [$net getName] ([llength $loads] loads, $reason)"
        insert_buffer -buffer_cell $::env(ECO_REPEATER_BUFFER) -load_pins $pins \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_repeater -net_name eco_repeater_net
        incr long_wires
    }
}
puts "eco: $long_wires long nets given a repeater"

# Put a repeater on output ports whose transition breaks the slew limit
# No Liberty limit holds a top-level port, so neither repair_design nor sign-off sees an output buffer that
# placement left beside its register, far from the pin: on the release run's top, reg_rdata[2] reached
# 431 ps at its pin at the slow corner through 135 um of wire into the 10 fF load (run record
# closure_07_release). With ECO_PORT_SLEW set, each output port whose transition exceeds that limit, less
# ECO_SLEW_MARGIN, gets an ECO_REPEATER_BUFFER halfway between its driver and its pin.
set port_repeaters 0
if {$repairs && [env_var_exists_and_non_empty ECO_PORT_SLEW]} {
    set port_limit [expr {$::env(ECO_PORT_SLEW) * (1 - $slew_margin / 100.0)}]
    foreach port [get_ports -filter "direction == output"] {
        set slew 0
        foreach property {slew_max_rise slew_max_fall} {
            set value [get_property $port $property]
            if {$value ne "" && $value > $slew} {
                set slew $value
            }
        }
        if {$slew <= $port_limit} {
            continue
        }
        set name [get_full_name $port]
        set bterm [$block findBTerm $name]
        set terms [[$bterm getNet] getITerms]
        if {[llength $terms] != 1 || ![[lindex $terms 0] isOutputSignal]} {
            puts "eco: FAIL, output port $name at [format %.1f $slew] ps has no single driver and no other load"
            exit 1
        }
        lassign [[lindex $terms 0] getAvgXY] valid driver_x driver_y
        set box [$bterm getBBox]
        set x [expr {($driver_x + ([$box xMin] + [$box xMax]) / 2) / 2}]
        set y [expr {($driver_y + ([$box yMin] + [$box yMax]) / 2) / 2}]
        puts [format "eco: repeater on port %s (%.1f ps against %.1f ps)" $name $slew $port_limit]
        insert_buffer -buffer_cell $::env(ECO_REPEATER_BUFFER) -load_pins $port \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_port_repeater -net_name eco_port_net
        incr port_repeaters
    }
    puts "eco: $port_repeaters output ports given a repeater"
}

# Repair slew, capacitance, setup and hold
# Setup is repaired only with ECO_SETUP_MARGIN set, and without gate cloning, which places copies away from
# the routed cells.
if {$repairs} {
    log_cmd repair_design -slew_margin $slew_margin -cap_margin $::env(ECO_CAP_MARGIN) -verbose
    if {[env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
        log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -verbose
    }
    log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# Read the extraction again on the nets that kept their pins
# repair_timing estimates each net on which it tries a change, and keeps the estimate when it takes the
# change back. One such net, a flop output with two loads, read 17.1 fF against 8.5 fF extracted: its
# endpoint read +14.1 ps of hold in the session, got no buffer, and read -11.1 ps once routed (run record
# closure_06_release_runs, fourth start). Each corner's SPEF is read again from a copy that holds only the
# nets whose pins are unchanged, so that only new and changed nets stay estimated.
proc spef_subset {source target keep} {
    set in [open $source]
    set out [open $target w]
    set names [dict create]
    set nets 0
    set copy 1
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            set id [lindex [split $line] 1]
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            set copy [dict exists $keep [string map {\\ {}} $name]]
            incr nets $copy
        } elseif {!$nets && [regexp {^(\*\d+) (\S+)$} $line all id name]} {
            dict set names $id $name
        }
        if {$copy} {
            puts $out $line
        }
        if {[string match {\*END*} $line]} {
            set copy 1
        }
    }
    close $in
    close $out
    return $nets
}
proc reannotate {stage} {
    set block [ord::get_db_block]
    set keep [dict create]
    dict for {name pins} [net_pins $block] {
        if {[dict exists $::pins_before $name] && [dict get $::pins_before $name] eq $pins} {
            dict set keep [string map {\\ {}} $name] 1
        }
    }
    set subsets [dict create]
    dict for {corner spef} $::spef_files {
        if {![dict exists $subsets $spef]} {
            set subset $::env(RESULTS_DIR)/eco_unchanged_[dict size $subsets].spef
            set nets [spef_subset $spef $subset $keep]
            puts "eco $stage: $nets of [dict size $keep] unchanged nets read again from $spef"
            dict set subsets $spef $subset
        }
        read_spef -corner $corner [dict get $subsets $spef]
    }
    dict for {spef subset} $subsets {
        file delete $subset
    }
}
set ::pins_before $pins_before
set ::spef_files $spef_files
reannotate "after repair"
report_eco "after repair (changed nets estimated)"

# Put delay cells in front of the endpoints that the repair left short
# repair_timing can leave endpoints short of its margin, and leaves short again the ones that its estimate
# misread. Each endpoint still below half the hold margin on the extraction gets an ECO_HOLD_CELL in front of
# its pin, where its setup slack exceeds ECO_HOLD_SETUP_SLACK, the cell's slow delay with room. Such a cell
# drives only its pin, so it gives less than it does on a wire, and its slow edge raises the flop's hold
# time: an HB1xp67 there gave 12 ps and took 6 ps back, so the cell is an HB4xp67 (about 39 ps at the fast
# corner), and an endpoint that is still short gets another, up to three.
# The cell's slow delay grows with its pin's load: in front of an SRAM's wd_in pin (5.3 fF with its wire) an
# HB4xp67 took 160 ps at the slow corner, and an input with 122.3 ps of setup missed by 9.6 ps at sign-off
# (sixth 1.1 start). So after each pass a cell whose endpoint then misses setup on the estimate is taken
# back, and that endpoint is left as it was.
set hold_floor [expr {$::env(ECO_HOLD_MARGIN) / 2.0}]
set taken_back [dict create]
proc take_back_delay_cell {name} {
    set term [sta::sta_to_db_pin [get_pins $name]]
    set output [$term getNet]
    set cell NULL
    foreach other [$output getITerms] {
        if {[$other isOutputSignal]} {
            set cell [$other getInst]
        }
    }
    if {$cell eq "NULL" || [[$cell getMaster] getName] ne $::env(ECO_HOLD_CELL)
        || ![string match eco_hold* [$cell getName]] || [llength [$output getITerms]] != 2} {
        utl::error FLW 976 "eco: the delay cell in front of $name is not where it was put"
    }
    set input [[$cell findITerm A] getNet]
    $term disconnect
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    $term connect $input
}
for {set pass 1} {$repairs && $pass <= 3} {incr pass} {
    set short {}
    foreach end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 10000 -endpoint_path_count 1 \
        -slack_max $hold_floor] {
        lappend short [get_full_name [get_property $end endpoint]] [get_property $end slack]
    }
    set delayed 0
    set given {}
    foreach {name slack} $short {
        if {[dict exists $taken_back $name]} {
            puts [format "eco: %s left at %.1f ps of hold, its delay cell taken back" $name $slack]
            continue
        }
        set pin [get_pins -quiet $name]
        set setup [expr {[llength $pin] ? [get_property $pin slack_max] : "none"}]
        if {![string is double -strict $setup] || $setup < $::env(ECO_HOLD_SETUP_SLACK)} {
            puts [format "eco: %s left at %.1f ps of hold, its setup slack %s ps" $name $slack $setup]
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] valid x y
        puts [format "eco: %s at %.1f ps of hold, setup %.1f ps, given a delay cell" $name $slack $setup]
        insert_buffer -buffer_cell $::env(ECO_HOLD_CELL) -load_pins $pin \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_hold -net_name eco_hold_net
        lappend given $name
        incr delayed
    }
    puts "eco: pass $pass, [expr {[llength $short] / 2}] endpoints below $hold_floor ps of hold, $delayed given a delay cell"
    if {!$delayed} {
        break
    }
    reannotate "after delay cells, pass $pass"

    # Take back the cells whose endpoints now miss setup
    set missed {}
    foreach name $given {
        set setup [get_property [get_pins $name] slack_max]
        if {$setup < 0} {
            lappend missed $name $setup
        }
    }
    foreach {name setup} $missed {
        puts [format "eco: %s misses setup by %.1f ps behind its delay cell, which is taken back" $name [expr {-$setup}]]
        take_back_delay_cell $name
        dict set taken_back $name 1
    }
    if {[llength $missed]} {
        reannotate "after taking back [expr {[llength $missed] / 2}] delay cells, pass $pass"
    }
    report_eco "after delay cells, pass $pass (changed nets estimated)"
}

# Legalize only new and resized cells
set locked {}
set added 0
set resized 0
set added_names {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        lappend added_names $name
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
        incr resized
    } elseif {$name in $moved_names} {
        continue
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
puts "eco: $added cells added, $resized resized, [llength $moved_names] moved, [llength $locked] locked"

# Keep new cells off their neighbours
# With ECO_PAD_SITES set, each added cell keeps that many empty sites on both sides, so that it does not
# abut a routed cell whose pins the router must reach again.
if {[env_var_exists_and_non_empty ECO_PAD_SITES] && $::env(ECO_PAD_SITES) > 0 && [llength $added_names]} {
    set_placement_padding -instances [get_cells $added_names] -left $::env(ECO_PAD_SITES) -right $::env(ECO_PAD_SITES)
    puts "eco: $::env(ECO_PAD_SITES) sites of padding on each side of the $added added cells"
}
log_cmd detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Remove the wires of every net whose pins changed or moved
set rerouted 0
dict for {name pins} [net_pins $block] {
    if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq $pins} {
        continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "eco: wires of $rerouted changed nets removed"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# Remove the wires that end on a pin at a global-route cell edge
# On a routed block the router's first three passes take each routed net as it stands, cut it at the edges
# of their routing windows (7 global-route cells, offset by 0, 2 and 5 cells), and give a window every pin
# that a wire end inside it touches. The flow's own route leaves wire ends on those edges, some of them on
# the M2 bar of a scan pin (SDFH SE and SI), whose access points all lie in the next window. Such a pin
# stops the router with DRT-1231 although nothing near it changed, so its net is routed again from its
# guides.
set gcell_x [dict create]
set gcell_y [dict create]
foreach x [[$block getGCellGrid] getGridX] {
    dict set gcell_x $x 1
}
foreach y [[$block getGCellGrid] getGridY] {
    dict set gcell_y $y 1
}
set decoder [odb::dbWireDecoder]
set edge_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
        continue
    }
    set ends {}
    set x 0
    set y 0
    $decoder begin [$net getWire]
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
            lassign [$decoder getPoint] x y
            set layers [list [[$decoder getLayer] getName]]
        } elseif {$opcode == $odb::dbWireDecoder_VIA || $opcode == $odb::dbWireDecoder_TECH_VIA} {
            set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
            set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
            continue
        }
        if {[dict exists $gcell_x $x] || [dict exists $gcell_y $y]} {
            foreach layer $layers {
                lappend ends $layer $x $y
            }
        }
    }
    set pin ""
    foreach term [$net getITerms] {
        foreach shape [$term getGeometries] {
            lassign $shape layer rect
            foreach {end_layer x y} $ends {
                if {$end_layer eq [$layer getName] && $x >= [$rect xMin] && $x <= [$rect xMax]
                    && $y >= [$rect yMin] && $y <= [$rect yMax]} {
                    set pin [$term getName]
                }
            }
        }
    }
    if {$pin ne ""} {
        puts "eco: [$net getName] ends on $pin at a global-route cell edge, removing its wires"
        odb::dbWire_destroy [$net getWire]
        incr edge_nets
    }
}
puts "eco: wires of $edge_nets nets ending on a pin at a cell edge removed"

# Route with the flow's detailed route settings
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
    set route_args $::env(DETAILED_ROUTE_ARGS)
}
set route_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
lappend route_args -output_drc $route_report -verbose 1

# Route again where untouched pins lose their access
# On a routed block the router can stop with DRT-1231 on nets that were not changed. The first time, the
# wires of every net on that pin's cell are removed as well. If it stops again, every signal wire is removed
# and the whole block is routed afresh from its global-route guides, which the changed nets got anew above.
# On the tile the first kind of retry met DRT-1231 again on another scan-enable pin after 70 minutes.
proc remove_wires {net} {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set route_command [list log_cmd detailed_route {*}$route_args]
for {set attempt 1} {[catch {tee -variable route_log $route_command} message]} {incr attempt} {
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if {![string match *DRT-1231* $message] || $attempt == 3 || ![llength $pins]} {
        error "eco: detailed route failed: $message"
    }
    if {$attempt == 2} {
        puts "eco: DRT-1231 again, removing every signal wire and routing the block afresh"
        foreach net [$block getNets] {
            if {![$net isSpecial]} {
                remove_wires $net
            }
        }
        continue
    }
    foreach {all pin} $pins {
        set term [$block findITerm $pin]
        if {$term eq "NULL" || [$term getNet] eq "NULL"} {
            error "eco: detailed route failed at $pin, which has no net"
        }
        foreach other [[$term getInst] getITerms] {
            if {[$other getNet] ne "NULL" && ![[$other getNet] isSpecial]} {
                puts "eco: DRT-1231 at $pin, removing the wires of [[$other getNet] getName]"
                remove_wires [$other getNet]
            }
        }
    }
}

# Repair antennas where a diode can be placed
if {![env_var_equals SKIP_ANTENNA_REPAIR_POST_DRT 1] && [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]} {
    set antenna_rounds 0
    while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) && [repair_antennas]} {
        log_cmd detailed_route {*}$route_args
        incr antenna_rounds
    }
}
check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log

# Stop on route violations
set report [open $route_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "eco: detailed route left $violations violations"
if {$violations || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "eco: the route is not clean, see $route_report"
}

# Fill and connect
log_cmd filler_placement $::env(FILL_CELLS)
global_connect
check_placement

reannotate "after route"
report_eco "after (changed nets estimated)"

# Save as the fill step of the ECO variant
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
