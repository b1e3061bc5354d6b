# Liberty views against the routed level

set started [clock seconds]

proc stop {message} {
    puts "liberty_check: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "liberty_check: $message ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        stop "$name is not set"
    }
    return $default
}

proc read_text {path} {
    if {![file exists $path]} {
        stop "$path does not exist"
    }
    set stream [open $path]
    set text [read $stream]
    close $stream
    return $text
}

proc write_text {path text} {
    set stream [open $path w]
    puts -nonewline $stream $text
    close $stream
}

set side [setting LIBERTY_CHECK_SIDE]
set level [setting LIBERTY_CHECK_LEVEL]
set corner [setting LIBERTY_CHECK_CORNER]
set scratch [setting LIBERTY_CHECK_SCRATCH]
if {$side ni {layout view summary}} {
    stop "unknown side $side (layout, view or summary)"
}
file mkdir $scratch

# Silence the asynchronous clocks
# clk, reg_clk and tck have no common period, which OpenSTA repeats at every path search.
suppress_msg 1010

# Worst path end of one check, or none
# Every figure is read with the port's delay at 0 from its clock: the arrival at an output, T minus the
# setup slack and minus the hold slack at an input, each of which is the Liberty arc's own value in the view.
proc figure {port clock check edge} {
    set clock_object [get_clocks $clock]
    switch $check {
        out_max { set ends [find_timing_paths -from $clock_object -${edge}_to $port -path_delay max] }
        out_min { set ends [find_timing_paths -from $clock_object -${edge}_to $port -path_delay min] }
        setup { set ends [find_timing_paths -${edge}_from $port -to $clock_object -path_delay max] }
        hold { set ends [find_timing_paths -${edge}_from $port -to $clock_object -path_delay min] }
    }
    if {![llength $ends]} {
        return none
    }
    set end [lindex $ends 0]
    set period [get_property $clock_object period]
    switch $check {
        out_max - out_min { return [format %.2f [sta::time_sta_ui [$end data_arrival_time]]] }
        setup { return [format %.2f [expr {$period - [sta::time_sta_ui [$end slack]]}]] }
        hold { return [format %.2f [expr {-[sta::time_sta_ui [$end slack]]}]] }
    }
}

# Measure every timed port against each of its clocks, one row per check and edge
proc measure {timed} {
    set rows {}
    set count 0
    dict for {name fields} $timed {
        lassign $fields direction clocks
        set checks [expr {$direction eq "output" ? {out_max out_min} : {setup hold}}]
        set port [get_ports $name]
        foreach clock $clocks {
            foreach check $checks {
                foreach edge {rise fall} {
                    lappend rows [list $name $clock $check $edge [figure $port $clock $check $edge]]
                }
            }
        }
        if {[incr count] % 100 == 0} {
            say "measured $count of [dict size $timed] ports"
        }
    }
    return $rows
}

# Put every timed port's delay at 0 from each of its clocks
proc zero_port_delays {timed} {
    dict for {name fields} $timed {
        lassign $fields direction clocks
        set command [expr {$direction eq "output" ? "set_output_delay" : "set_input_delay"}]
        set first 1
        foreach clock $clocks {
            if {$first} {
                $command 0 -clock $clock [get_ports $name]
            } else {
                $command 0 -clock $clock -add_delay [get_ports $name]
            }
            set first 0
        }
    }
}

# Return the ports named in a written SDC command
proc sdc_ports {line} {
    set names {}
    foreach {- list} [regexp -all -inline {\[get_ports \{([^\}]*)\}\]} $line] {
        lappend names {*}$list
    }
    foreach {- name} [regexp -all -inline {\[get_ports ([^\s\{\]]+)\]} $line] {
        lappend names $name
    }
    return $names
}

# Layout table and results of one mode
set mode [setting LIBERTY_CHECK_MODE summary]
set table [file join $scratch layout_${level}_${mode}_$corner.tsv]
set results [setting LIBERTY_CHECK_RESULTS [file join $scratch view_${level}_${mode}_$corner.tsv]]

if {$side eq "layout"} {
    set netlist [setting LIBERTY_CHECK_NETLIST]
    set sdc [setting LIBERTY_CHECK_SDC]
    set spef [setting LIBERTY_CHECK_SPEF]
    set libraries [setting LIBERTY_CHECK_LIBS]
    foreach file [concat [list $netlist $spef $sdc] $libraries] {
        if {![file exists $file]} {
            stop "$file does not exist"
        }
    }
    if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne $mode} {
        stop "SIGNOFF_MODE must be $mode, so that the constraints select the mode"
    }
    say "$level layout, mode $mode, $corner corner: $netlist"

    # Read the cells of the corner, with the clock gates' condition removed
    # An ICG whose ENA or SE is held at 1 passes no rising edge in OpenSTA, because the falling-only arc's
    # condition disables its default arc, which would leave the gated registers unclocked in shift and capture.
    foreach library $libraries {
        if {[string match asap7sc7p5t_SEQ_* [file tail $library]]} {
            set text [read_text $library]
            if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
                stop "no clock gate condition found in $library"
            }
            set library [file join $scratch ${level}_${mode}_${corner}_[file tail $library]]
            write_text $library $text
        }
        read_liberty $library
    }

    # Link the routed level and annotate sign-off's parasitics
    read_verilog $netlist
    link_design $level
    set ::clock_tree_built 1
    set copy {}
    foreach line [split [read_text $sdc] \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            lappend copy $line
        }
    }
    set copy_path [file join $scratch layout_${level}_${mode}_$corner.sdc]
    write_text $copy_path [join $copy \n]
    read_sdc $copy_path
    read_spef $spef
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "cannot read report_parasitic_annotation"
    }
    say "read [file tail $spef], $unannotated drivers without parasitics"

    # Take each port's role in this mode from the constraints that the timer holds
    set written [file join $scratch layout_${level}_${mode}_${corner}_written.sdc]
    write_sdc -no_timestamp $written
    set clock_ports {}
    set clocks {}
    set case {}
    set delays {}
    set bounded {}
    # write_sdc continues a long command over several lines, so the lines are joined first.
    foreach line [split [regsub -all {\\\n\s*} [read_text $written] " "] \n] {
        if {[regexp {^create_clock\M} $line]} {
            if {![regexp {\-name (\S+)} $line -> clock] || ![regexp {\-period (\S+)} $line -> period]} {
                stop "unparsed clock in $written: $line"
            }
            foreach name [sdc_ports $line] {
                dict set clock_ports $name $clock
            }
            dict set clocks $clock $period
        } elseif {[regexp {^set_case_analysis (\S+) } $line -> value]} {
            foreach name [sdc_ports $line] {
                dict set case $name $value
            }
        } elseif {[regexp {^set_(input|output)_delay\M} $line]} {
            if {![regexp {\-clock \[get_clocks \{?([^\s\}\]]+)\}?\]} $line -> clock]} {
                stop "unparsed port delay in $written: $line"
            }
            set names [sdc_ports $line]
            if {![llength $names]} {
                stop "unparsed port delay in $written: $line"
            }
            foreach name $names {
                if {![dict exists $delays $name] || $clock ni [dict get $delays $name]} {
                    dict lappend delays $name $clock
                }
            }
        } elseif {[regexp {^set_(max_delay|false_path)\M.*\-from} $line]} {
            foreach name [sdc_ports $line] {
                dict set bounded $name 1
            }
        }
    }

    # Classify every port of the netlist
    set roles {}
    set timed {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {[dict exists $clock_ports $name]} {
            set role [list clock [dict get $clock_ports $name]]
        } elseif {[dict exists $case $name]} {
            set role [list case [dict get $case $name]]
        } elseif {[dict exists $delays $name]} {
            set role [list timed [join [dict get $delays $name] ,]]
            dict set timed $name [list $direction [dict get $delays $name]]
        } elseif {[dict exists $bounded $name]} {
            set role [list bounded -]
        } else {
            set role [list free -]
        }

        # Name the driver of an output, which tells a constant output from a missing path
        set driver -
        if {$direction eq "output"} {
            foreach pin [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == output"] {
                set driver [get_property [get_cells -of_objects $pin] ref_name]
            }
        }
        dict set roles $name [concat [list $direction] $role [list $driver]]
    }
    say "[dict size $roles] ports: [dict size $timed] timed, [dict size $clock_ports] clocks,\
        [llength [dict keys $case]] held by case analysis"

    # Count every port from its clock edge, without uncertainty
    # Uncertainty belongs to the chip's clock, not to the block, so it is kept out of both sides.
    set_clock_uncertainty 0 [all_clocks]
    zero_port_delays $timed

    # Check that the constraints' own port delays were replaced
    set rewritten [file join $scratch layout_${level}_${mode}_${corner}_zeroed.sdc]
    write_sdc -no_timestamp $rewritten
    foreach line [split [regsub -all {\\\n\s*} [read_text $rewritten] " "] \n] {
        if {![regexp {^set_(input|output)_delay\s+(\S+)} $line -> - value]} {
            continue
        }
        set names [lmap name [sdc_ports $line] { expr {[dict exists $timed $name] ? $name : [continue]} }]
        if {[llength $names] && ($value != 0 || [string match *reference_pin* $line])} {
            stop "a port delay of the constraints is left after the ports were set to 0: $line"
        }
    }

    # Measure with the constraints' derates, then without them
    # The second set shows how much of each difference the derates make, which tells a derate that the view
    # misses from another fault of the view.
    say "measuring with the 5% derates of the constraints"
    set derated [measure $timed]
    unset_timing_derate
    say "measuring without derates"
    set nominal [measure $timed]

    # Write the clocks, the ports and the figures for the view side
    set lines {}
    dict for {clock period} $clocks {
        set sources [lmap name [dict keys $clock_ports] { expr {[dict get $clock_ports $name] eq $clock ? $name : [continue]} }]
        lappend lines [join [list clock $clock $period [join $sources ,]] \t]
    }
    dict for {name fields} $roles {
        lappend lines [join [concat [list port $name] $fields] \t]
    }
    foreach row $derated other $nominal {
        lappend lines [join [concat [list figure] $row [lindex $other end]] \t]
    }
    write_text $table "[join $lines \n]\n"
    say "wrote [llength $derated] figures to $table"
    exit 0
}

# Read a layout table: clocks, ports and figures
proc read_table {table} {
    set clocks {}
    set roles {}
    set figures {}
    foreach line [split [string trim [read_text $table]] \n] {
        set fields [split $line \t]
        switch -- [lindex $fields 0] {
            clock {
                if {[llength $fields] != 4} {
                    stop "unparsed line in $table: $line"
                }
                dict set clocks [lindex $fields 1] [lrange $fields 2 3]
            }
            port {
                if {[llength $fields] != 6} {
                    stop "unparsed line in $table: $line"
                }
                dict set roles [lindex $fields 1] [lrange $fields 2 5]
            }
            figure {
                if {[llength $fields] != 7} {
                    stop "unparsed line in $table: $line"
                }
                lassign $fields - name clock check edge value nominal
                dict set figures [list $name $clock $check $edge] [list $value $nominal]
            }
            default {
                stop "unparsed line in $table: $line"
            }
        }
    }
    return [list $clocks $roles $figures]
}

if {$side eq "view"} {
    set netlist [setting LIBERTY_CHECK_NETLIST]
    set power_netlist [setting LIBERTY_CHECK_PG_NETLIST]
    set sdc [setting LIBERTY_CHECK_SDC]
    set view [setting LIBERTY_CHECK_VIEW]
    set early_view [setting LIBERTY_CHECK_EARLY_VIEW]
    set tolerance [setting LIBERTY_CHECK_TOLERANCE]
    foreach file [list $netlist $power_netlist $sdc $view $early_view $table] {
        if {![file exists $file]} {
            stop "$file does not exist"
        }
    }
    say "$level view, mode $mode, $corner corner: $view (late) and $early_view (early)"
    lassign [read_table $table] clocks roles layout

    # Wrap the view in a top with the routed level's ports
    proc port_list {path level} {
        set stream [open $path]
        set head ""
        while {[gets $stream line] >= 0 && ![string match "*;*" $line]} {
            append head $line
        }
        append head $line
        close $stream
        if {![regexp "module $level \\((\[^;\]*)\\);" $head -> names]} {
            stop "cannot find the port list of $level in $path"
        }
        return [split [regsub -all {\s+} $names ""] ,]
    }
    set text [read_text $netlist]
    set head [string range $text 0 [string first "\n wire " $text]]
    if {![regexp "module $level \\((\[^;\]*)\\);(.*)$" $head -> names declarations]} {
        stop "cannot find the port list of $level in $netlist"
    }
    set names [regsub -all {\s+} $names ""]
    set connections [join [lmap name [split $names ,] { string cat ".$name\($name\)" }] ", "]
    set wrapper [file join $scratch view_${level}_${mode}_$corner.v]
    write_text $wrapper "module liberty_check ($names);\n[string trim $declarations]\n $level view ($connections);\nendmodule\n"
    read_liberty -max $view
    read_liberty -min $early_view
    read_verilog $wrapper
    link_design liberty_check

    # Hold the view's pins to the netlist's ports
    # Every port of the netlist must be a pin of the view. A pin that the netlist lacks must be a supply pin,
    # which only the netlist with supplies has.
    set supplies [lmap name [port_list $power_netlist $level] { expr {$name in [split $names ,] ? [continue] : $name} }]
    set cell [lindex [get_lib_cells -quiet */$level] 0]
    if {$cell eq ""} {
        stop "$view has no cell $level"
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
        if {![$pin is_bus]} {
            dict set pins [get_name $pin] [get_property $pin direction]
        }
    }
    set mismatches 0
    dict for {name fields} $roles {
        if {![dict exists $pins $name]} {
            puts "liberty_check: port $name of the netlist is not a pin of the view"
            incr mismatches
        } elseif {[dict get $pins $name] ne [lindex $fields 0]} {
            puts "liberty_check: $name is an [lindex $fields 0] of the netlist and an [dict get $pins $name] of the view"
            incr mismatches
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $roles $name] && $name ni $supplies} {
            puts "liberty_check: pin $name of the view is neither a port nor a supply of the netlist"
            incr mismatches
        }
    }
    if {$mismatches} {
        stop "$mismatches pins of the view do not match the ports of the netlist"
    }
    say "[dict size $roles] ports of the netlist are pins of the view, with [llength $supplies] supply pins ([join $supplies ,])"

    # Name the clocks of each pin's arcs in the view
    set arc_pins {}
    foreach arc_set [$cell timing_arc_sets] {
        set from [$arc_set from]
        if {$from ne "NULL"} {
            dict set arc_pins [get_name [$arc_set to]] [get_name $from] 1
        }
    }

    # Take the clocks, case values, loads and derates of the layout side
    # With an ideal clock, OpenSTA takes the view's clock tree paths out of its arcs, so the clocks propagate.
    set clock_of_pin {}
    dict for {clock fields} $clocks {
        lassign $fields period sources
        create_clock -name $clock -period $period [get_ports [split $sources ,]]
        foreach source [split $sources ,] {
            dict set clock_of_pin $source $clock
        }
    }
    set_propagated_clock [all_clocks]
    dict for {name fields} $roles {
        if {[lindex $fields 1] eq "case"} {
            set_case_analysis [lindex $fields 2] [get_ports $name]
        }
    }
    set derates 0
    foreach line [split [read_text $sdc] \n] {
        if {[regexp {^\s*set_load\M} $line]} {
            eval $line
        }

        # Derate the view's arcs as the chip derates the block
        # Only the constraints' derates on every cell and net apply. Those on named cells (the SRAMs) name
        # cells inside the block, which the view holds in its arcs.
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+[0-9.]+\s*$} $line]} {
            eval $line
            incr derates
        }
    }
    if {!$derates} {
        stop "$sdc holds no derate on every cell and net"
    }

    # Compare each port with the clocks of its own arcs
    # A port that the mode times from another clock than its arcs' (the register port from clk through the
    # clock mux in scan) is left to the modes in which the view applies.
    set compared {}
    set other {}
    dict for {name fields} $roles {
        lassign $fields direction role detail
        if {$role ne "timed"} {
            continue
        }
        set own {}
        if {[dict exists $arc_pins $name]} {
            foreach pin [dict keys [dict get $arc_pins $name]] {
                if {[dict exists $clock_of_pin $pin]} {
                    lappend own [dict get $clock_of_pin $pin]
                }
            }
        }
        set clocks_here [lmap clock [split $detail ,] { expr {$clock in $own || ![llength $own] ? $clock : [continue]} }]
        foreach clock [split $detail ,] {
            if {$clock ni $clocks_here} {
                dict set other $name "$clock (the view's arcs are on [join $own ,])"
            }
        }
        if {[llength $clocks_here]} {
            dict set compared $name [list $direction $clocks_here]
        }
    }
    zero_port_delays $compared
    set measured [measure $compared]

    # Compare figure by figure
    set failed 0
    set lines {}
    foreach row $measured {
        lassign $row name clock check edge value
        set key [list $name $clock $check $edge]
        if {![dict exists $layout $key]} {
            stop "the layout side has no figure for $key"
        }
        lassign [dict get $layout $key] layout_value nominal
        if {$value eq "none" && $layout_value eq "none"} {
            lappend lines [join [list $name $clock $check $edge none none none none] \t]
            continue
        }
        if {"none" in [list $value $layout_value $nominal]} {
            puts "liberty_check: $name $check $edge from $clock has no path on the [expr {$value eq "none" ? "view" : "layout"}] side"
            lappend lines [join [list $name $clock $check $edge $layout_value $value missing none] \t]
            incr failed
            continue
        }
        set difference [format %.2f [expr {$value - $layout_value}]]
        set plain [format %.2f [expr {$value - $nominal}]]
        lappend lines [join [list $name $clock $check $edge $layout_value $value $difference $plain] \t]
        if {abs($difference) > $tolerance} {
            incr failed
        }
    }
    dict for {name reason} $other {
        lappend lines [join [list $name other - - - - - $reason] \t]
    }
    file mkdir [file dirname $results]
    write_text $results "[join $lines \n]\n"

    # Report the worst bit of each port group, check and edge
    set worst {}
    foreach line $lines {
        lassign [split $line \t] name clock check edge layout_value value difference plain
        if {$clock eq "other" || $difference in {none missing}} {
            continue
        }
        set group [list [regsub {\[\d+\]$} $name ""] $check $edge]
        dict incr bits $group
        if {![dict exists $worst $group] || abs($difference) > abs([lindex [dict get $worst $group] 2])} {
            dict set worst $group [list $layout_value $value $difference $name $plain]
        }
    }
    set labels {out_max "clock to out, max" out_min "clock to out, min" setup "setup" hold "hold"}
    say "figures in ps, the clocks' edges at 0, every port's delay at 0, no clock uncertainty"
    puts [format "%-16s %-18s %-5s %5s %9s %9s %8s %8s  %s" group check edge bits layout view diff "no OCV" "bit"]
    dict for {group values} $worst {
        lassign $group name check edge
        lassign $values layout_value value difference port plain
        puts [format "%-16s %-18s %-5s %5d %9.2f %9.2f %+8.2f %+8.2f  %s" $name [dict get $labels $check] $edge \
            [dict get $bits $group] $layout_value $value $difference $plain $port]
    }
    set notes {}
    dict for {name reason} $other {
        dict lappend notes $reason $name
    }
    dict for {reason names} $notes {
        set groups {}
        foreach name $names {
            dict incr groups [regsub {\[\d+\]$} $name ""]
        }
        puts "liberty_check: [join [dict keys $groups] {, }] ([llength $names] ports) timed from $reason in mode $mode, not compared there"
    }
    if {$failed} {
        stop "$failed figures of the $corner view of $level in mode $mode differ from the layout by more than $tolerance ps or have no path"
    }
    puts "liberty_check: PASS, the $corner view of $level is within $tolerance ps of the layout in mode $mode"
    exit 0
}

# Summary over the modes of one level and corner
# A port passes with a figure compared in at least one mode. A port without one needs a reason that the
# constraints give in every mode: a clock, a case value (a static test control) or a set_max_delay bound
# without a port delay (an asynchronous reset). A timed output without a path on either side passes only when
# a tie cell drives it.
set modes [setting LIBERTY_CHECK_MODES]
set tolerance [setting LIBERTY_CHECK_TOLERANCE]
set ports {}
set worst_difference 0.0
set worst_at ""
foreach mode $modes {
    set table [file join $scratch layout_${level}_${mode}_$corner.tsv]
    set results [file join $scratch view_${level}_${mode}_$corner.tsv]
    lassign [read_table $table] clocks roles layout
    dict for {name fields} $roles {
        dict set ports $name roles $mode $fields
        if {![dict exists $ports $name figures]} {
            dict set ports $name figures 0
        }
    }
    foreach line [split [string trim [read_text $results]] \n] {
        set fields [split $line \t]
        if {[llength $fields] != 8} {
            stop "unparsed line in $results: $line"
        }
        lassign $fields name clock check edge layout_value value difference plain
        if {$clock eq "other"} {
            dict set ports $name other $mode $plain
            continue
        }
        if {$difference eq "missing"} {
            stop "$results holds a figure without a path on one side ($name $check $edge), so its view check failed"
        }
        if {$difference eq "none"} {
            continue
        }
        dict set ports $name figures [expr {[dict get $ports $name figures] + 1}]
        dict set ports $name modes $mode 1
        if {abs($difference) > $tolerance} {
            stop "$results holds $name $check $edge $difference ps from the layout, so its view check failed"
        }
        if {abs($difference) > abs($worst_difference)} {
            set worst_difference $difference
            set worst_at "$name $check $edge, mode $mode"
        }
    }
}

# Give each port without a figure its reason, or fail it
set checked 0
set listed {}
set failed {}
set partial {}
dict for {name fields} $ports {
    set reasons {}
    set ok 1
    dict for {mode role} [dict get $fields roles] {
        lassign $role direction kind detail driver
        if {[dict exists $fields modes $mode]} {
            continue
        }
        switch $kind {
            clock { set reason "clock $detail" }
            case { set reason "held at $detail by case analysis" }
            bounded { set reason "asynchronous, no port delay, bounded by set_max_delay" }
            timed {
                if {$direction eq "output" && [regexp {^TIE(HI|LO)} $driver]} {
                    set reason "constant output ($driver)"
                } elseif {[dict exists $fields other $mode]} {
                    set reason "timed from [dict get $fields other $mode]"
                } else {
                    set reason "no path on either side"
                    set ok 0
                }
            }
            default {
                set reason "no port delay, case value or bound"
                set ok 0
            }
        }
        dict lappend reasons $reason $mode
    }
    set reason [join [lmap {text where} $reasons { string cat $text " in " [join $where ", "] }] "; "]
    if {[dict get $fields figures]} {
        incr checked
        if {[llength $reasons]} {
            dict lappend partial "compared in [join [dict keys [dict get $fields modes]] {, }], not in the others: $reason" $name
        }
    } elseif {$ok} {
        dict lappend listed $reason $name
    } else {
        dict lappend failed $reason $name
    }
}

# Report the ports without arcs, grouped by reason
proc bits {names} {
    set groups {}
    foreach name $names {
        dict incr groups [regsub {\[\d+\]$} $name ""]
    }
    return [join [lmap {group count} $groups { expr {$count > 1 ? "$group ($count bits)" : $group} }] ", "]
}
set listed_count 0
dict for {reason names} $listed {
    puts "liberty_check: listed without arcs: [bits $names]: $reason"
    incr listed_count [llength $names]
}
dict for {reason names} $partial {
    puts "liberty_check: [bits $names]: $reason"
}
dict for {reason names} $failed {
    puts "liberty_check: no figure: [bits $names]: $reason"
}
puts [format "liberty_check: %s %s, modes %s: %d ports, %d checked, %d listed without arcs, worst difference %+.2f ps (%s)" \
    $level $corner [join $modes ,] [dict size $ports] $checked $listed_count $worst_difference $worst_at]
if {[dict size $failed]} {
    stop "[llength [concat {*}[dict values $failed]]] ports of $level have no figure at the $corner corner and no reason"
}
puts "liberty_check: PASS, every port of $level has a figure within $tolerance ps or a reason at the $corner corner"
