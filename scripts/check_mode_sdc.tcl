# Check of one hand-off mode file

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts timing_common.tcl]

proc stop {message} {
    puts "check_mode_sdc: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "check_mode_sdc: $message ([expr {[clock seconds] - $::started}] s)"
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

# Print what the tool reported and stop on any warning or error
# Clocks without a common period warn for every path between them, which is allowed only where the mode
# file bounds those paths by set_max_delay. Only figures are wanted from the source and, with
# MODE_SDC_FIGURES set, from the mode file, so there a warning is noted and the check goes on.
proc judge {step text} {
    foreach line [split [string trimright $text] \n] {
        if {$line eq ""} {
            continue
        }
        if {![regexp {^(Warning|Error)} $line]} {
            puts $line
        } elseif {[regexp {^Warning 1010: No common period was found between clocks (\S+) and (\S+)\.$} $line -> first second]
            && [bounded $first $second]} {
            puts "check_mode_sdc: allowed, $line"
        } elseif {$::lenient} {
            puts "check_mode_sdc: note, $step: $line"
        } else {
            stop "$step: $line"
        }
    }
}

proc bounded {first second} {
    if {$::role ne "mode"} {
        return 1
    }
    foreach {from to} [list $first $second $second $first] {
        set pattern "^set_max_delay .*-from \\\[get_clocks \\{$from\\}\\\] -to \\\[get_clocks \\{$to\\}\\\]"
        if {![regexp -line -- $pattern $::mode_text]} {
            return 0
        }
    }
    return 1
}

# Pick the level, corner and constraints
set level [setting MODE_SDC_LEVEL]
set corner [setting MODE_SDC_CORNER]
set run [setting MODE_SDC_RUN]
set scratch [setting MODE_SDC_SCRATCH [file join $root build mode_sdc scratch]]
if {$level ni {bsa_tile baelo_bsa}} {
    stop "unknown level $level"
}
if {$corner ni {slow typical fast}} {
    stop "unknown corner $corner (slow, typical or fast)"
}
set code [dict get {slow SS typical TT fast FF} $corner]
set netlist [file join $run layout final.v]
set spef [file join $run parasitics $code.spef]

# Read either the mode file or, for comparison, the source in sign-off's way
if {[info exists ::env(MODE_SDC_SOURCE_MODE)] && $::env(MODE_SDC_SOURCE_MODE) ne ""} {
    set role source
    set mode $::env(MODE_SDC_SOURCE_MODE)
    set constraints [setting MODE_SDC_SOURCE [file join $root constraints $level.sdc]]
} else {
    set role mode
    set constraints [setting MODE_SDC_FILE]
}
set lenient [expr {$role eq "source" || [setting MODE_SDC_FIGURES 0]}]
foreach file [list $netlist $spef $constraints] {
    if {![file exists $file]} {
        stop "$file does not exist"
    }
}
say "$level at $corner ($code), $role constraints $constraints"

# Read the cells
# The kit's Liberty warns of timing groups on output pins, which no cell of the design uses.
suppress_msg 1212
say "reading the $corner Liberty"
sta::redirect_string_begin
foreach file [kit_liberty $corner [file join $scratch liberty]] {
    read_liberty $file
}
if {$level eq "baelo_bsa"} {
    set view [file join [setting TILE_VIEWS] bsa_tile_$corner.lib]
    if {![file exists $view]} {
        sta::redirect_string_end
        stop "$view does not exist (TILE_VIEWS)"
    }
    read_liberty $view
}
judge "Liberty" [sta::redirect_string_end]

# Link the netlist
say "linking $netlist"
sta::redirect_string_begin
read_verilog $netlist
set failed [catch {link_design -no_black_boxes $level} message]
set text [sta::redirect_string_end]
if {$failed} {
    puts -nonewline $text
    stop "$level did not link: $message"
}
judge "netlist" $text

# Commands that the mode file may hold, and the queries inside them
set sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_gating_check set_clock_groups
    set_clock_latency set_clock_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_drive set_driving_cell set_false_path set_fanout_load set_ideal_latency set_ideal_network
    set_ideal_transition set_input_delay set_input_transition set_load set_logic_dc set_logic_one set_logic_zero
    set_max_capacitance set_max_delay set_max_fanout set_max_time_borrow set_max_transition set_min_delay
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay set_port_fanout_number
    set_propagated_clock set_resistance set_sense set_timing_derate set_units set_wire_load_mode
    set_wire_load_model
}
set queries {all_clocks all_inputs all_outputs all_registers current_design get_cells get_clocks get_lib_cells
    get_nets get_pins get_ports list}

# Read the mode file one command at a time
# Each line must be one constraint command with plain arguments: no variable, procedure or file of its own.
if {$role eq "mode"} {
    set stream [open $constraints]
    set mode_text [read $stream]
    close $stream

    # Hold the file to the corner that its header names
    # The reference pins of a mode file are those nearest the mean arrival at one corner.
    if {![regexp -line {^# Corner: (\S+)} $mode_text -> written]} {
        stop "$constraints names no corner in its header (# Corner: slow, typical or fast)"
    }
    if {$written ne $corner} {
        stop "$constraints is written for the $written corner and is read at $corner"
    }

    set count 0
    set number 0
    foreach line [split $mode_text \n] {
        incr number
        set trimmed [string trim $line]
        if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
            continue
        }
        if {![info complete $trimmed] || [string index $trimmed end] eq "\\"} {
            stop "line $number is not one whole command: $trimmed"
        }
        set command [lindex [regexp -inline {^\S+} $trimmed] 0]
        if {$command ni $sdc_commands} {
            stop "line $number: $command is no constraint command"
        }
        regsub -all {\{[^{}]*\}} $trimmed {} bare
        if {[string first "\$" $bare] >= 0 || [string first ";" $bare] >= 0} {
            stop "line $number holds a variable or a second command: $trimmed"
        }
        foreach {match query} [regexp -all -inline {\[([A-Za-z_][A-Za-z0-9_:]*)} $bare] {
            if {$query ni $queries} {
                stop "line $number: $query is no object query"
            }
        }
        sta::redirect_string_begin
        set failed [catch {uplevel #0 $trimmed} message]
        set text [sta::redirect_string_end]
        if {$failed} {
            puts -nonewline $text
            stop "line $number: $message"
        }
        judge "line $number" $text
        incr count
    }
    if {!$count} {
        stop "$constraints holds no command"
    }
    say "read $count commands"

    # Compare with the constraints that the source left, when given
    # Both are written by write_sdc and compared as sets of lines, because the source was read with two
    # corners, whose libraries repeat each derate on a library cell.
    if {[info exists ::env(MODE_SDC_STATE)] && $::env(MODE_SDC_STATE) ne ""} {
        set state [file join $scratch [file rootname [file tail $constraints]].mode_state.sdc]
        file mkdir $scratch
        write_sdc -no_timestamp $state
        set sets {}
        foreach file [list $::env(MODE_SDC_STATE) $state] {
            set stream [open $file]
            lappend sets [lsort -unique [split [read $stream] \n]]
            close $stream
        }
        lassign $sets expected found
        set missing [lmap line $expected { if {$line in $found} continue; set line }]
        set extra [lmap line $found { if {$line in $expected} continue; set line }]
        foreach line $missing {
            puts "  missing: $line"
        }
        foreach line $extra {
            puts "  extra: $line"
        }
        if {[llength $missing] || [llength $extra]} {
            stop "the constraints as read differ from those of the source ($::env(MODE_SDC_STATE)): [llength $missing] missing, [llength $extra] extra"
        }
        say "PASS, the constraints as read equal those of the source ([llength $expected] lines)"
        exit 0
    }
}

# Read the parasitics
say "reading $spef"
sta::redirect_string_begin
read_spef $spef
judge "parasitics" [sta::redirect_string_end]

# Read the source after the parasitics, as sign-off does
# The helper finds the macros by the database's block masters, which a session without a database lacks,
# so its procedure is replaced after every source of it.
if {$role eq "source"} {
    set macro_cells {fakeram_256x64 fakeram7_64x28 bsa_tile}
    proc name_macros {command code result operation} {
        if {[string match */opt/signoff/sdc.tcl* $command]} {
            proc ::clock_arrival::macros {} { return $::macro_cells }
        }
    }
    set ::clock_tree_built 1
    foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $code SIGNOFF_ROLE $corner] {
        set ::$name $value
        set ::env($name) $value
    }
    set here [pwd]
    cd $root
    trace add execution source leave name_macros
    sta::redirect_string_begin
    set failed [catch {source $constraints} message]
    set text [sta::redirect_string_end]
    trace remove execution source leave name_macros
    cd $here
    if {$failed} {
        puts -nonewline $text
        stop "$constraints: $message"
    }
    judge "source" $text
}

# Report the worst slacks
# The first timing also propagates the case values, which warns where one disagrees with the logic.
say "timing"
sta::redirect_string_begin
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
judge "timing" [sta::redirect_string_end]
foreach {check slack} [list setup $setup hold $hold] {
    if {![string is double -strict $slack] || abs($slack) > 1e20} {
        stop "no $check path is timed"
    }
}

# Check the setup of the timing
say "checking the timing setup"
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set findings [string trim [sta::redirect_string_end]]
if {$findings ne ""} {
    puts "check_mode_sdc: check_setup found"
    foreach line [split $findings \n] {
        puts "  [string trim $line]"
    }
    if {$lenient} {
        puts "check_mode_sdc: note, check_setup: [lindex [split $findings \n] 0]"
    } else {
        stop "check_setup: [lindex [split $findings \n] 0]"
    }
}

# Check the annotation
lassign [unannotated_drivers] loaded partly
if {$loaded + $partly} {
    stop "$loaded loaded drivers have no parasitics and $partly only in part"
}

set label [expr {$role eq "source" ? "$level.sdc/$mode" : [file tail $constraints]}]
puts [format "check_mode_sdc: figures %s %s %s setup %.3f hold %.3f ps" $corner $role $label $setup $hold]
if {$lenient} {
    say "PASS, figures of $level at $corner, with any warning noted above"
} else {
    say "PASS, $level at $corner"
}
