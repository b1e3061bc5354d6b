# Transition at every clock tree pin

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts timing_common.tcl]

proc stop {message} {
    puts "clock_slew: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "clock_slew: $message ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the design, corner and limit
# The limit holds at the typical corner alone; the slow and fast corners are reported against it.
set database [setting CLOCK_SLEW_DB ""]
set netlist [setting CLOCK_SLEW_NETLIST ""]
set spef [setting CLOCK_SLEW_SPEF ""]
set corner [setting CLOCK_SLEW_CORNER typical]
set limit [setting CLOCK_SLEW_LIMIT 60]
set judged_corner typical
set scratch [setting CLOCK_SLEW_SCRATCH [file join $root build ownchecks clock_slew]]
if {$corner ni {slow typical fast}} {
    stop "unknown corner $corner (slow, typical or fast)"
}
set code [dict get {slow SS typical TT fast FF} $corner]
if {$netlist ne ""} {
    if {![file exists $netlist]} {
        stop "no netlist at '$netlist' (CLOCK_SLEW_NETLIST)"
    }
} elseif {$database eq "" || ![file exists $database]} {
    stop "no database at '$database' (CLOCK_SLEW_DB)"
}
if {$spef eq "" || ![file exists $spef]} {
    stop "no parasitics at '$spef' (CLOCK_SLEW_SPEF)"
}

# Read the cells and the design
say "reading the $corner Liberty"
if {[catch {kit_liberty $corner [file join $scratch liberty $corner]} files]} {
    stop $files
}
foreach file $files {
    read_liberty $file
}
if {$netlist ne ""} {
    set level [setting CLOCK_SLEW_TOP ""]
    if {$level eq ""} {
        stop "a netlist needs its top module (CLOCK_SLEW_TOP)"
    }
    # Read the kit's cell abstracts, without which OpenROAD links no netlist
    set lefs [file join $::env(FLOW_HOME) platforms asap7 lef]
    read_lef [file join $lefs asap7_tech_1x_201209.lef]
    foreach flavour {L R SL} {
        read_lef [file join $lefs asap7sc7p5t_28_${flavour}_1x_220121a.lef]
    }
    say "reading $netlist"
    read_verilog $netlist
    link_design $level
} else {
    set probe [odb::dbDatabase_create]
    odb::read_db $probe $database
    set holds_tile [expr {[$probe findMaster bsa_tile] ne "NULL"}]
    odb::dbDatabase_destroy $probe
    if {$holds_tile} {
        set view [file join [setting TILE_VIEWS [file join $root build flow results asap7 bsa_tile base]] bsa_tile_$corner.lib]
        if {![file exists $view]} {
            stop "$view does not exist (TILE_VIEWS)"
        }
        read_liberty $view
    }
    say "reading $database"
    read_db $database
    set level [[ord::get_db_block] getName]
}

# Read the parasitics
say "reading $spef"
set design [string trim [lindex [exec grep -m1 {^\*DESIGN} $spef] 1] \"]
if {$design ne $level} {
    stop "$spef holds the parasitics of $design, not $level"
}
read_spef $spef
lassign [unannotated_drivers] loaded partly
if {$loaded + $partly} {
    stop "$spef leaves $loaded loaded drivers without parasitics and $partly in part"
}

# Read the constraints without their case analysis
# The modes differ in clock periods and constants, and every mode has the same drivers and loads. Without the
# constants both inputs of the clock mux and every clock gate pass their transitions, so each pin reads its
# worst over the modes.
set constraints [setting CLOCK_SLEW_SDC [file join $root constraints $level.sdc]]
if {![file exists $constraints]} {
    stop "no constraints at $constraints"
}
say "reading $constraints without case analysis"
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $code SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
set ::dropped_cases 0
rename set_case_analysis kept_set_case_analysis
proc set_case_analysis {args} {
    incr ::dropped_cases
}
set here [pwd]
cd $root
if {[catch {source $constraints} message]} {
    stop "cannot read $constraints: $message"
}
cd $here
rename set_case_analysis {}
rename kept_set_case_analysis set_case_analysis
puts "clock_slew: left out $::dropped_cases case analysis commands"
if {![llength [all_clocks]]} {
    stop "$constraints defines no clock"
}
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Walk every clock tree from its sources
# A tree goes on through every cell without a register clock pin (buffers, inverters, the clock mux and the
# clock gates) and ends at register, latch, SRAM and tile clock pins. A clock that reaches a register's data
# pin ends there too.
proc ends_tree {pin} {
    set cell [get_lib_cells -quiet -of_objects [$pin instance]]
    if {$cell eq ""} {
        return 1
    }
    set name [get_name $cell]
    if {![dict exists $::sequential $name]} {
        set found 0
        foreach port [get_lib_pins -quiet -of_objects $cell] {
            if {[get_property $port is_register_clock]} {
                set found 1
            }
        }
        dict set ::sequential $name $found
    }
    return [dict get $::sequential $name]
}
set sequential {}

proc add_tree_pin {name net role clock pin} {
    set clocks [get_name $clock]
    if {[dict exists $::tree $name]} {
        set clocks [lsort -unique [concat [lindex [dict get $::tree $name] 2] $clocks]]
    }
    dict set ::tree $name [list $net $role $clocks $pin]
}

say "walking the clock trees"
set tree {}
set nets {}
foreach clock [all_clocks] {
    set drivers [get_property $clock sources]
    set source_names [lmap source $drivers {get_full_name $source}]
    set seen {}
    while {[llength $drivers]} {
        set driver [lindex $drivers 0]
        set drivers [lrange $drivers 1 end]
        set driver_name [get_full_name $driver]
        if {[dict exists $seen $driver_name]} {
            continue
        }
        dict set seen $driver_name 1
        set net [expr {[$driver is_top_level_port] ? [get_nets -quiet $driver_name] : [get_nets -quiet -of_objects $driver]}]
        if {$net in {"" NULL}} {
            # The clock tree's dummy loads leave their outputs open.
            if {$driver_name ni $source_names} {
                continue
            }
            stop "clock source $driver_name of [get_name $clock] drives no net"
        }
        set net_name [get_full_name $net]
        add_tree_pin $driver_name $net_name driver $clock $driver
        foreach load [get_fanout -from $driver -flat -pin_levels 1] {
            set load_name [get_full_name $load]
            if {$load_name eq $driver_name} {
                continue
            }
            if {[$load is_top_level_port]} {
                add_tree_pin $load_name $net_name port $clock $load
                continue
            }
            if {[ends_tree $load]} {
                add_tree_pin $load_name $net_name sink $clock $load
                continue
            }
            add_tree_pin $load_name $net_name tree $clock $load
            foreach output [get_pins -of_objects [$load instance] -filter "direction == output"] {
                lappend drivers $output
            }
        }
        dict lappend nets $net_name $driver_name
    }
}
if {![dict size $tree]} {
    stop "no clock tree pin found in $level"
}
set sinks [llength [lmap entry [dict values $tree] {if {[lindex $entry 1] in {sink port}} {list 1} else continue}]]
say "[dict size $tree] clock tree pins on [dict size $nets] nets, $sinks sinks"

# Refuse a register clock pin that no tree reaches
set unreached {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet *]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $port is_register_clock] && ![dict exists $tree [get_full_name $pin]]} {
        lappend unreached [get_full_name $pin]
    }
}
if {[llength $unreached]} {
    stop "[llength $unreached] register clock pins are on no clock tree: [join [lrange $unreached 0 4] {, }]"
}

# Read each pin's transition
set rows {}
set worst_net {}
dict for {name entry} $tree {
    lassign $entry net role clock pin
    set worst ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $pin $property]
        if {$value eq ""} {
            stop "no $property at clock tree pin $name"
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    set cell [expr {[$pin is_top_level_port] ? "port" : [get_name [get_lib_cells -of_objects [$pin instance]]]}]
    lappend rows [list $name $worst $role $cell $net $clock]
    if {![dict exists $worst_net $net] || $worst > [lindex [dict get $worst_net $net] 0]} {
        dict set worst_net $net [list $worst $name $clock]
    }
}

# Measure each net's span from its pins' places
proc span {net_name} {
    if {$::netlist ne ""} {
        return "-"
    }
    set block [ord::get_db_block]
    # The database keeps the brackets of a name escaped, where the timer does not
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $net_name]]
    }
    if {$net eq "NULL"} {
        return "-"
    }
    set xs {}
    set ys {}
    foreach term [$net getITerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach term [$net getBTerms] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {![llength $xs]} {
        return ""
    }
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    return [format %.0f [expr {($width + $height) / double([$block getDbUnitsPerMicron])}]]
}

# Report the worst pins and nets
set rows [lsort -real -decreasing -index 1 $rows]
puts ""
puts [format "%-64s %9s  %-6s %-26s %s" pin "slew ps" role cell net]
foreach row [lrange $rows 0 19] {
    lassign $row name worst role cell net clock
    puts [format "%-64s %9.1f  %-6s %-26s %s" $name $worst $role $cell $net]
}
set net_rows [lsort -real -decreasing -index 1 [lmap {net entry} $worst_net {list $net {*}$entry}]]
puts ""
puts [format "%-52s %9s %9s %6s  %-8s %s" net "slew ps" "span um" loads clock "worst pin"]
foreach row [lrange $net_rows 0 9] {
    lassign $row net worst name clock
    set loads [expr {[llength [get_pins -quiet -of_objects [get_nets $net] -filter "direction == input"]] + \
        [llength [get_ports -quiet -of_objects [get_nets $net] -filter "direction == output"]]}]
    puts [format "%-52s %9.1f %9s %6d  %-8s %s" $net $worst [span $net] $loads [join $clock ,] $name]
}
# Summarize each kind of pin
proc kind {role cell} {
    switch -glob -- $cell {
        fakeram* {return "SRAM clock"}
        bsa_tile {return "tile clock"}
        ICG* {return "clock gate"}
    }
    return [dict get {driver "source or output" tree "tree cell input" sink "register clock" port "output port"} $role]
}
set kinds {}
foreach row $rows {
    lassign $row name worst role cell
    set key [kind $role $cell]
    if {![dict exists $kinds $key]} {
        dict set kinds $key [list 0 0 $worst $name]
    }
    lassign [dict get $kinds $key] count over most pin
    dict set kinds $key [list [incr count] [expr {$over + ($worst > $limit)}] $most $pin]
}
puts ""
puts [format "%-18s %7s %7s %9s  %s" kind pins over "worst ps" "worst pin"]
dict for {key entry} $kinds {
    lassign $entry count over most pin
    puts [format "%-18s %7d %7d %9.1f  %s" $key $count $over $most $pin]
}

puts ""
foreach clock [lsort -unique [concat {*}[lmap row $rows {lindex $row 5}]]] {
    set mine [lmap row $rows {if {$clock in [lindex $row 5]} {lindex $row 1} else continue}]
    set sink_count [llength [lmap row $rows {if {$clock in [lindex $row 5] && [lindex $row 2] eq "sink"} {lindex $row 0} else continue}]]
    puts [format "clock_slew: %-8s %6d pins, %6d sinks, worst %.1f ps" $clock [llength $mine] $sink_count [tcl::mathfunc::max {*}$mine]]
}

# Judge the typical corner
set over [lmap row $rows {if {[lindex $row 1] > $limit} {lindex $row 0} else continue}]
set over_nets [lmap row $net_rows {if {[lindex $row 1] > $limit} {lindex $row 0} else continue}]
set worst [format %.1f [lindex $rows 0 1]]
set summary "[llength $over] pins on [llength $over_nets] nets over $limit ps"
if {$corner ne $judged_corner} {
    say "REPORT, $level at the $corner corner: worst $worst ps ([lindex $rows 0 0]), $summary, limit applies at $judged_corner only"
    exit 0
}
if {[llength $over]} {
    stop "$summary in the clock trees of $level at the $corner corner, worst $worst ps: [join [lrange $over_nets 0 9] {, }]"
}
say "PASS, every clock tree pin of $level at most $limit ps at the $corner corner, worst $worst ps ([lindex $rows 0 0])"
