# Liberty view against the routed top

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

set side [setting LIBERTY_CHECK_SIDE]
set corner [setting LIBERTY_CHECK_CORNER]
set netlist [setting LIBERTY_CHECK_NETLIST]
set sdc [setting LIBERTY_CHECK_SDC]
set scratch [setting LIBERTY_CHECK_SCRATCH]
set table [file join $scratch layout_$corner.tsv]
if {$side ni {layout view}} {
    stop "unknown side $side (layout or view)"
}
file mkdir $scratch

# Silence the asynchronous clocks
# clk, reg_clk and tck have no common period, which OpenSTA repeats at every path search.
suppress_msg 1010

# Boundary ports and the clock of each
set groups {
    act_ready clk output
    res_valid clk output
    res_data clk output
    reg_ack reg_clk output
    reg_rdata reg_clk output
    act_valid clk input
    act_data clk input
    wgt_valid clk input
    wgt_data clk input
    res_ready clk input
    reg_req reg_clk input
    reg_write reg_clk input
    reg_addr reg_clk input
    reg_wdata reg_clk input
}

# Ports of a group, one per bit
proc group_ports {name} {
    set ports [get_ports -quiet $name]
    if {$ports eq ""} {
        set ports [get_ports -quiet "$name\[*\]"]
    }
    if {$ports eq ""} {
        stop "no port $name"
    }
    return $ports
}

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

# Read the constraints without the driving cells, as the views were written
proc constraints_copy {sdc copy} {
    set source [open $sdc]
    set text [read $source]
    close $source
    set stream [open $copy w]
    foreach line [split $text \n] {
        if {![regexp {^\s*set_driving_cell\M} $line]} {
            puts $stream $line
        }
    }
    close $stream
    return $copy
}

# Measure every group and write one row per bit, check and edge
proc measure {groups} {
    set rows {}
    foreach {name clock direction} $groups {
        say "measuring $name"
        set checks [expr {$direction eq "output" ? {out_max out_min} : {setup hold}}]
        foreach port [group_ports $name] {
            foreach check $checks {
                foreach edge {rise fall} {
                    lappend rows [list $name [get_full_name $port] $check $edge [figure $port $clock $check $edge]]
                }
            }
        }
    }
    return $rows
}

if {$side eq "layout"} {
    set spef [setting LIBERTY_CHECK_SPEF]
    set libraries [setting LIBERTY_CHECK_LIBS]
    foreach file [concat [list $netlist $spef $sdc] $libraries] {
        if {![file exists $file]} {
            stop "$file does not exist"
        }
    }
    say "layout side, $corner corner: $netlist"

    # Read the cells of the corner, the tile's view among them
    foreach library $libraries {
        read_liberty $library
    }

    # Link the routed top and annotate sign-off's parasitics
    read_verilog $netlist
    link_design baelo_bsa
    set ::clock_tree_built 1
    read_sdc [constraints_copy $sdc [file join $scratch layout_$corner.sdc]]
    read_spef $spef
    say "read [file tail $spef]"
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        stop "cannot read report_parasitic_annotation"
    }
    say "$unannotated drivers without parasitics"

    # Count every port from its clock edge, without uncertainty
    # Uncertainty belongs to the chip's clock, not to the block, so it is kept out of both sides.
    set_clock_uncertainty 0 [all_clocks]
    foreach {name clock direction} $groups {
        if {$direction eq "input"} {
            set_input_delay 0 -clock $clock [group_ports $name]
        } else {
            set_output_delay 0 -clock $clock [group_ports $name]
        }
    }

    # Measure with the constraints' derates, then without them
    # The second set shows how much of each difference the derates make, which tells a derate that the view
    # misses from another fault of the view.
    say "measuring with the 5% derates of the constraints"
    set derated [measure $groups]
    unset_timing_derate
    say "measuring without derates"
    set nominal [measure $groups]

    # Write the figures for the view side
    set stream [open $table w]
    foreach clock [all_clocks] {
        puts $stream "clock\t[get_name $clock]\t[get_property $clock period]"
    }
    foreach row $derated other $nominal {
        puts $stream [join [concat $row [lindex $other end]] \t]
    }
    close $stream
    say "wrote [llength $derated] figures to $table"
    exit 0
}

# View side
set view [setting LIBERTY_CHECK_VIEW]
set early_view [setting LIBERTY_CHECK_EARLY_VIEW]
set tolerance [setting LIBERTY_CHECK_TOLERANCE]
foreach file [list $netlist $sdc $view $early_view $table] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
say "view side, $corner corner: $view (late) and $early_view (early)"

# Wrap the view in a top with the routed top's ports
set stream [open $netlist]
set text [read $stream]
close $stream
set head [string range $text 0 [string first "\n wire " $text]]
if {![regexp {module baelo_bsa \(([^;]*)\);(.*)$} $head -> names declarations]} {
    stop "cannot find the port list of baelo_bsa in $netlist"
}
set names [regsub -all {\s+} $names ""]
set connections [join [lmap name [split $names ,] { string cat ".$name\($name\)" }] ", "]
set wrapper [file join $scratch view_$corner.v]
set stream [open $wrapper w]
puts $stream "module liberty_check ($names);"
puts $stream [string trim $declarations]
puts $stream " baelo_bsa view ($connections);"
puts $stream "endmodule"
close $stream
read_liberty -max $view
read_liberty -min $early_view
read_verilog $wrapper
link_design liberty_check

# Take the clocks, loads and figures of the layout side
set layout {}
set stream [open $table]
foreach line [split [string trim [read $stream]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] eq "clock"} {
        lassign $fields - clock period
        create_clock -name $clock -period $period [get_ports $clock]
    } elseif {[llength $fields] == 6} {
        lassign $fields name port check edge value nominal
        dict set layout [list $name $port $check $edge] [list $value $nominal]
    } else {
        stop "unparsed line in $table: $line"
    }
}
close $stream

# Propagate the clocks, as the layout side does
# With an ideal clock, OpenSTA takes the view's clock tree paths out of its arcs.
set_propagated_clock [all_clocks]
set stream [open $sdc]
set derates 0
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*set_load\M} $line]} {
        eval $line
    }

    # Derate the view's arcs as the chip derates the block
    # Only the constraints' derates on every cell and net apply. Those on named cells (the SRAMs) name
    # cells inside the block, which the view holds in its arcs.
    if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+-(cell|net)_delay\s+[0-9.]+\s*$} $line]} {
        say "view side derate: [string trim $line]"
        eval $line
        incr derates
    }
}
close $stream
if {!$derates} {
    stop "$sdc holds no derate on every cell and net"
}
foreach {name clock direction} $groups {
    if {$direction eq "input"} {
        set_input_delay 0 -clock $clock [group_ports $name]
    } else {
        set_output_delay 0 -clock $clock [group_ports $name]
    }
}

# Compare each group, check and edge at its worst bit
# The table gives the layout with the constraints' derates, the derated view, their difference at the bit
# where it is largest, and the largest difference from the layout without derates.
set labels {out_max "clock to out, max" out_min "clock to out, min" setup "setup" hold "hold"}
set failed 0
set lines {}
set seen {}
set unconstrained {}
foreach row [measure $groups] {
    lassign $row name port check edge value
    set key [list $name $port $check $edge]
    if {![dict exists $layout $key]} {
        stop "the layout side has no figure for $key"
    }
    lassign [dict get $layout $key] measured nominal
    set group [list $name $check $edge]
    dict incr seen $group
    if {$value eq "none" && $measured eq "none"} {
        dict incr unconstrained $group
        continue
    }
    if {"none" in [list $value $measured $nominal]} {
        puts "liberty_check: $port $check $edge has no path on the [expr {$value eq "none" ? "view" : "layout"}] side"
        incr failed
        continue
    }
    set difference [expr {$value - $measured}]
    set plain [expr {$value - $nominal}]
    if {![dict exists $lines $group]} {
        dict set lines $group [list $measured $value $difference $port $plain]
        continue
    }
    lassign [dict get $lines $group] - - worst - worst_plain
    if {abs($plain) > abs($worst_plain)} {
        set worst_plain $plain
    }
    if {abs($difference) > abs($worst)} {
        dict set lines $group [list $measured $value $difference $port $worst_plain]
    } else {
        dict set lines $group [lreplace [dict get $lines $group] 4 4 $worst_plain]
    }
}
say "figures in ps, the clocks' edges at 0, every port's delay at 0, no clock uncertainty"
puts [format "%-10s %-18s %-5s %5s %9s %9s %8s %8s  %s" group check edge bits layout view diff "no OCV" "bit"]
dict for {group values} $lines {
    lassign $group name check edge
    lassign $values measured value difference port plain
    puts [format "%-10s %-18s %-5s %5d %9.2f %9.2f %+8.2f %+8.2f  %s" $name [dict get $labels $check] $edge \
        [dict get $seen $group] $measured $value $difference $plain $port]
    if {abs($difference) > $tolerance} {
        incr failed
    }
}
dict for {group count} $unconstrained {
    puts "liberty_check: [lindex $group 0] [lindex $group 1] [lindex $group 2], $count bits without a path on either side"
}
if {$failed} {
    stop "$failed figures of the $corner view differ from the layout by more than $tolerance ps or have no path"
}
puts "liberty_check: PASS, the $corner view is within $tolerance ps of the layout at every figure"
