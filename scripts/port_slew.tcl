# Transition at the output ports

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts timing_common.tcl]

proc stop {message} {
    puts "port_slew: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "port_slew: $message ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the database, corner and limit
# No Liberty limit holds a port, so neither repair nor sign-off measures the transition that an output
# port drives into its load. The limit is the kit's default_max_transition of its cell pins.
set database [setting SLEW_DB ""]
set spef [setting SLEW_SPEF ""]
set corner [setting SLEW_CORNER slow]
set limit [setting SLEW_LIMIT 320]
set scratch [setting SLEW_SCRATCH [file join $root build ownchecks slew]]
if {$database eq "" || ![file exists $database]} {
    stop "no database at '$database' (SLEW_DB)"
}
if {$spef eq "" || ![file exists $spef]} {
    stop "no parasitics at '$spef' (SLEW_SPEF)"
}
if {$corner ni {slow fast}} {
    stop "unknown corner $corner (slow or fast)"
}
set code [dict get {slow SS fast FF} $corner]

# Read the cells and the database
say "reading the $corner Liberty"
foreach file [kit_liberty $corner [file join $scratch liberty]] {
    read_liberty $file
}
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

# Read the functional constraints, which set the load of every output
say "reading constraints/$level.sdc in mode func"
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE func SIGNOFF_CORNER $code SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $root
source constraints/$level.sdc
cd $here
foreach clock [all_clocks] {
    set_propagated_clock $clock
}

# Measure every output port that logic drives
# A port driven by a tie cell is constant and has no transition.
set rows {}
set constant 0
foreach port [get_ports -filter "direction == output"] {
    set name [get_full_name $port]
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        stop "output port $name is not connected"
    }
    set drivers [lmap term [$net getITerms] {if {[$term isOutputSignal]} {set term} else continue}]
    if {[llength $drivers] != 1} {
        stop "output port $name has [llength $drivers] drivers"
    }
    if {[string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
        incr constant
        continue
    }
    set worst ""
    foreach property {slew_max_rise slew_max_fall} {
        set value [get_property $port $property]
        if {$value eq ""} {
            stop "no $property at output port $name"
        }
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    lappend rows [list $name $worst [[[lindex $drivers 0] getInst] getName]]
}
if {![llength $rows]} {
    stop "no output port of $level is driven by logic"
}

# Report the worst ports and judge them
set rows [lsort -real -decreasing -index 1 $rows]
puts [format "%-16s %10s  %s" port "slew ps" driver]
foreach row [lrange $rows 0 9] {
    lassign $row name worst driver
    puts [format "%-16s %10.1f  %s" $name $worst $driver]
}
set over [lmap row $rows {if {[lindex $row 1] > $limit} {lindex $row 0} else continue}]
say "[llength $rows] output ports driven by logic, $constant constant"
if {[llength $over]} {
    stop "[llength $over] output ports of $level over $limit ps at the $corner corner: [join [lrange $over 0 9] {, }]"
}
say "PASS, every output port of $level at most $limit ps at the $corner corner, worst [format %.1f [lindex $rows 0 1]] ps"
