# Hand-off constraints of one mode

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts timing_common.tcl]

proc stop {message} {
    puts "write_mode_sdc: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "write_mode_sdc: $message ([expr {[clock seconds] - $::started}] s)"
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

# Pick the level, mode and inputs
set level [setting MODE_SDC_LEVEL]
set mode [setting MODE_SDC_MODE]
set corner [setting MODE_SDC_CORNER]
set run [setting MODE_SDC_RUN]
set out [setting MODE_SDC_OUT]
set scratch [setting MODE_SDC_SCRATCH [file join $root build mode_sdc scratch]]
set modes {bsa_tile {func shift capture} baelo_bsa {func bist shift capture}}
if {![dict exists $modes $level]} {
    stop "unknown level $level"
}
if {$mode ni [dict get $modes $level]} {
    stop "$level has no mode $mode"
}
if {$corner ni {slow typical fast}} {
    stop "unknown corner $corner (slow, typical or fast)"
}
set code [dict get {slow SS typical TT fast FF} $corner]
set source_sdc [setting MODE_SDC_SOURCE [file join $root constraints $level.sdc]]
set netlist [file join $run layout final.v]
set spef [file join $run parasitics $code.spef]
foreach file [list $source_sdc $netlist $spef] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
say "$level in mode $mode at $corner ($code) from $netlist"

# Read the cells of the one corner
# Sign-off reads each corner in a session of its own, and its helper names the register nearest the mean
# arrival of that corner alone. The file is written the same way, so it holds at this corner only.
# The kit's Liberty warns of timing groups on output pins, which no cell of the design uses.
suppress_msg 1212
say "reading the $corner Liberty"
foreach file [kit_liberty $corner [file join $scratch liberty]] {
    read_liberty $file
}
if {$level eq "baelo_bsa"} {
    set view [file join [setting TILE_VIEWS] bsa_tile_$corner.lib]
    if {![file exists $view]} {
        stop "$view does not exist (TILE_VIEWS)"
    }
    read_liberty $view
}

# Link the netlist and read its parasitics
say "linking $level"
read_verilog $netlist
link_design $level
say "reading $spef"
read_spef $spef
lassign [unannotated_drivers] loaded partly
if {$loaded + $partly} {
    stop "$loaded loaded drivers have no parasitics and $partly only in part"
}

# Commands that the mode file may hold
set sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_wire_load_mode set_wire_load_model
}

# Record every constraint command that the source calls, with its line
# Calls from inside the tools' own procedures are passed through unrecorded. OpenSTA reads the command of
# every frame as a list to find the SDC line, so each line of the wrapper must be one.
set calls {}
set source_file [file normalize $source_sdc]
proc record {command arguments} {
    for {set depth [info frame]} {$depth > 0} {incr depth -1} {
        set frame [info frame $depth]
        if {[dict get $frame type] eq "source" && [dict exists $frame file]
            && [file normalize [dict get $frame file]] eq $::source_file} {
            lappend ::calls [list $command [dict get $frame line] $arguments]
            return
        }
        if {[dict exists $frame proc] && [dict get $frame proc] ni {::record ::sta::include_file}
            && ![string match ::mode_sdc_wrapper::* [dict get $frame proc]]} {
            return
        }
    }
}
namespace eval mode_sdc_wrapper {}
foreach command $sdc_commands {
    if {[info commands ::$command] eq ""} {
        continue
    }
    rename ::$command ::mode_sdc_wrapper::real_$command
    proc ::mode_sdc_wrapper::$command {args} [string map [list COMMAND $command] {
        record COMMAND $args
        set call [linsert $args 0 ::mode_sdc_wrapper::real_COMMAND]
        uplevel 1 $call
    }]
    interp alias {} ::$command {} ::mode_sdc_wrapper::$command
}

# Leave the macros out of the mean clock arrival
# The helper finds them by the database's block masters, which a session without a database lacks. The
# SDC sources the helper itself, so its procedure is replaced after every source of it.
set macro_cells {fakeram_256x64 fakeram7_64x28 bsa_tile}
proc name_macros {command code result operation} {
    if {[string match */opt/signoff/sdc.tcl* $command]} {
        proc ::clock_arrival::macros {} { return $::macro_cells }
    }
}
trace add execution source leave name_macros

# Read the source in sign-off's way
say "reading $source_sdc in mode $mode"
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $code SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $root
sta::redirect_string_begin
set failed [catch {source $source_sdc} message]
set warnings [sta::redirect_string_end]
trace remove execution source leave name_macros
cd $here
foreach line [split [string trimright $warnings \n] \n] {
    puts "write_mode_sdc: source warns, $line"
}
if {$failed} {
    puts $::errorInfo
    stop "$source_sdc: $message"
}
set warned [regexp -all -line {^(?:Warning|Error)} $warnings]
if {$warned} {
    say "note, reading $source_sdc warned $warned times, and the mode file keeps the cause for its check to find"
}
foreach command $sdc_commands {
    if {[info commands ::mode_sdc_wrapper::real_$command] ne ""} {
        rename ::$command {}
        rename ::mode_sdc_wrapper::real_$command ::$command
    }
}
if {![llength $calls]} {
    stop "no constraint was recorded from $source_sdc"
}
say "recorded [llength $calls] constraint commands"

# Name lists of design objects as queries
set all_ports {}
set bus_width {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    dict set all_ports $name [get_property $port direction]
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
        dict incr bus_width $bus
    }
}

proc braced {names} {
    foreach name $names {
        if {[regexp {[\s{}\\]} $name]} {
            stop "$name cannot be written inside braces"
        }
    }
    return "{[join $names]}"
}

proc port_query {ports} {
    set names [unique [lmap port $ports { get_full_name $port }]]
    foreach {query direction} {all_inputs input all_outputs output} {
        set same [dict keys [dict filter $::all_ports value $direction]]
        if {[lsort $names] eq [lsort $same]} {
            return "\[$query\]"
        }
    }
    set count {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
            dict incr count $bus
        }
    }
    set written {}
    set patterns {}
    foreach name $names {
        if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $count $bus] == [dict get $::bus_width $bus]} {
            if {![dict exists $written $bus]} {
                dict set written $bus 1
                lappend patterns "$bus\[*\]"
            }
        } else {
            lappend patterns $name
        }
    }
    return "\[get_ports [braced $patterns]\]"
}

proc unique {names} {
    set seen {}
    foreach name $names {
        dict set seen $name 1
    }
    return [dict keys $seen]
}

proc object_query {type objects} {
    switch $type {
        Port { return [port_query $objects] }
        Pin { return "\[get_pins [braced [unique [lmap object $objects { get_full_name $object }]]]\]" }
        Instance { return "\[get_cells [braced [unique [lmap object $objects { get_full_name $object }]]]\]" }
        Net { return "\[get_nets [braced [unique [lmap object $objects { get_full_name $object }]]]\]" }
        Clock {
            set names [unique [lmap object $objects { get_name $object }]]
            if {[lsort $names] eq [lsort [lmap clock [all_clocks] { get_name $clock }]]} {
                return {[all_clocks]}
            }
            return "\[get_clocks [braced $names]\]"
        }
        LibertyCell {
            set names [unique [lmap object $objects { format %s/%s [get_name [$object liberty_library]] [get_name $object] }]]
            return "\[get_lib_cells [braced $names]\]"
        }
    }
    stop "cannot write a query for objects of type $type"
}

# Write one argument: a query for design objects, or the word as it stands
proc argument {command word} {
    if {$command in {set_max_fanout set_max_transition set_max_capacitance} && $word eq [current_design]} {
        return {[current_design]}
    }
    set types {}
    if {[string is list $word] && [llength $word]} {
        foreach element $word {
            if {![regexp {^_[0-9a-f]+_p_(\w+)$} $element -> type]} {
                set types {}
                break
            }
            dict lappend types $type $element
        }
    }
    if {![dict size $types]} {
        if {[regexp {^_[0-9a-f]+_p_} $word] || $word eq ""} {
            stop "cannot write the argument '$word'"
        }
        return [list $word]
    }
    set queries [lmap {type objects} $types { object_query $type $objects }]
    if {[llength $queries] == 1} {
        return [lindex $queries 0]
    }
    return "\[list [join $queries]\]"
}

# Find the comment lines that explain a source line
# These are the comments above it in its paragraph, at its own depth or outside the blocks that hold it.
set stream [open $source_sdc]
set source_lines [split [read $stream] \n]
close $stream

proc indent {text} {
    return [expr {[string length $text] - [string length [string trimleft $text]]}]
}

proc explained_by {line_number} {
    set lines $::source_lines
    set depth [indent [lindex $lines [expr {$line_number - 1}]]]
    set found {}
    for {set index [expr {$line_number - 2}]} {$index >= 0} {incr index -1} {
        set text [lindex $lines $index]
        set trimmed [string trim $text]
        if {$trimmed eq ""} {
            break
        }
        if {[string index $trimmed 0] eq "#"} {
            if {[indent $text] <= $depth} {
                set found [linsert $found 0 [expr {$index + 1}]]
            }
        } elseif {[indent $text] < $depth} {
            set depth [indent $text]
        }
    }
    return [list $found [expr {$index + 1}]]
}

# Shorten comment blocks that speak of the source's own variables to their title
# Such a block explains Tcl that the mode file no longer holds, for example a branch on the environment.
proc comment_text {numbers} {
    set blocks {}
    set previous -1
    foreach number $numbers {
        if {$number != $previous + 1} {
            lappend blocks {}
        }
        set last [expr {[llength $blocks] - 1}]
        lset blocks $last [concat [lindex $blocks $last] [list [string trim [lindex $::source_lines [expr {$number - 1}]]]]]
        set previous $number
    }
    set text {}
    foreach block $blocks {
        if {[regexp {::env|\m[A-Z][A-Z0-9]*_[A-Z0-9_]+\M} [join $block]]} {
            set block [lrange $block 0 0]
        }
        lappend text {*}$block
    }
    return $text
}

# Write the mode file
set relative_run [string map [list $root/ {}] $run]
set relative_source [string map [list $root/ {}] $source_file]
file mkdir [file dirname $out]
set stream [open $out w]
puts $stream "# [dict get {bsa_tile {Baelo-BSA tile} baelo_bsa {Baelo-BSA top}} $level] constraints, mode $mode, $corner corner"
puts $stream "# Generated by scripts/write_mode_sdc.tcl (make mode-sdc) from $relative_source with the sign-off mode $mode,"
puts $stream "# on $relative_run/layout/final.v and parasitics/$code.spef. Edit the source, not this file."
puts $stream "# Port budgets count from the clock's arrival at the register named by -reference_pin, the one nearest"
puts $stream "# the mean arrival of its clock at this corner of that netlist. Read the file at this corner only."
puts $stream "# Corner: $corner ($code)"
puts $stream ""
puts $stream "# Units"
set units [lmap quantity {time capacitance} { format %s%s [sta::unit_scale_abbreviation $quantity] [sta::unit_suffix $quantity] }]
puts $stream "set_units -time [lindex $units 0] -capacitance [lindex $units 1]"
set shown {}
set paragraph ""
foreach call $calls {
    lassign $call command line arguments
    lassign [explained_by $line] comments start
    set fresh [lmap number $comments { if {[dict exists $shown $number]} continue; set number }]
    if {[llength $fresh] || $start ne $paragraph} {
        puts $stream ""
    }
    foreach text [comment_text $fresh] {
        puts $stream $text
    }
    foreach number $fresh {
        dict set shown $number 1
    }
    set paragraph $start
    puts $stream [join [concat $command [lmap word $arguments { argument $command $word }]]]
}
close $stream
say "wrote $out"

# Keep the constraints as the source left them, for the check of the mode file
set state [file join $scratch ${level}_${mode}_$corner.source_state.sdc]
write_sdc -no_timestamp $state
say "wrote the constraints as read to $state"
say "PASS, $out"
