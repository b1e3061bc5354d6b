# Flat timing of the top and its tiles

set started [clock seconds]
set root [file normalize [file join [file dirname [info script]] ..]]
source [file join $root scripts timing_common.tcl]

proc stop {message} {
    puts "flat_timing: FAIL, $message"
    exit 1
}

proc say {message} {
    puts "flat_timing: $message ([expr {[clock seconds] - $::started}] s)"
    flush stdout
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# Pick the mode and corner
set mode [setting SIGNOFF_MODE func]
set corner [setting FLAT_CORNER slow]
if {$mode ni {func bist shift capture}} {
    stop "unknown mode $mode"
}
if {$corner ni {slow fast}} {
    stop "unknown corner $corner (slow or fast)"
}
set code [dict get {slow SS fast FF} $corner]
set estimate [setting FLAT_ESTIMATE 0]
set scratch [setting FLAT_SCRATCH [file join $root build ownchecks flat]]

# Find the netlists and parasitics
# Sign-off extracts the slow corner with maximum and the fast corner with minimum RC, one SPEF each.
set top_netlist [setting FLAT_TOP_NETLIST [file join $root build signoff baelo_bsa layout final.v]]
set tile_netlist [setting FLAT_TILE_NETLIST [file join $root build signoff bsa_tile layout final.v]]
set top_spef [setting FLAT_TOP_SPEF [file join $root build signoff baelo_bsa parasitics $code.spef]]
set tile_spef [setting FLAT_TILE_SPEF [file join $root build signoff bsa_tile parasitics $code.spef]]

# Let an estimate go without parasitics
if {$estimate && $top_spef eq "none"} {
    set top_spef ""
}
if {$estimate && $tile_spef eq "none"} {
    set tile_spef ""
}
foreach file [list $top_netlist $tile_netlist $top_spef $tile_spef] {
    if {$file ne "" && ![file exists $file]} {
        stop "$file does not exist"
    }
}
puts "flat_timing: mode $mode, corner $corner ($code)"
puts "flat_timing: top $top_netlist"
puts "flat_timing: tile $tile_netlist"
if {$estimate} {
    puts "flat_timing: note, ESTIMATE from placed netlists, not sign-off"
}

# Read the cells
say "reading the $corner Liberty"
foreach file [kit_liberty $corner [file join $scratch liberty]] {
    read_liberty $file
}

# Link the top with the tile netlist
say "linking baelo_bsa"
read_verilog $tile_netlist
read_verilog $top_netlist
link_design -no_black_boxes baelo_bsa
set tiles {}
for {set i 0} {$i < 8} {incr i} {
    set tile [get_cells -quiet u_tile$i]
    if {$tile eq "" || [get_property $tile ref_name] ne "bsa_tile" || ![get_property $tile is_hierarchical]} {
        stop "u_tile$i is not a linked copy of bsa_tile"
    }
    lappend tiles u_tile$i
}

# Read a SPEF into {header {lines} names {index name} nets {name {lines}}}
proc read_spef_text {file} {
    set stream [open $file]
    set lines [split [read $stream] \n]
    close $stream
    set header {}
    set names {}
    set nets {}
    set section header
    foreach line $lines {
        switch -glob -- $line {
            {\*NAME_MAP*} { set section map; continue }
            {\*PORTS*} - {\*POWER_NETS*} - {\*GROUND_NETS*} { set section skip; continue }
            {\*D_NET *} {
                set section net
                set body [list $line]
                continue
            }
        }
        switch $section {
            header { lappend header $line }
            map {
                set words [regexp -all -inline {\S+} $line]
                if {[llength $words] == 2} {
                    dict set names {*}$words
                }
            }
            net {
                lappend body $line
                if {[string match {\*END*} $line]} {
                    dict set nets [lindex [words [lindex $body 0] $names] 1] $body
                    set section between
                }
            }
        }
    }
    return [list header $header names $names nets $nets]
}

# Split a SPEF line into words, with any name map expanded
proc words {line names} {
    lmap word [regexp -all -inline {\S+} $line] {
        if {[regexp {^(\*\d+)(.*)$} $word -> index rest] && [dict exists $names $index]} {
            set word [dict get $names $index]$rest
        }
        set word
    }
}

# Cut a net's lines into its sections of words
proc sections {body names} {
    set found {}
    set section ""
    foreach line [lrange $body 1 end] {
        set line_words [words $line $names]
        if {[llength $line_words] == 1 && [lindex $line_words 0] in {*CONN *CAP *RES *END}} {
            set section [lindex $line_words 0]
            dict set found $section {}
        } elseif {[llength $line_words] && $section ne ""} {
            dict lappend found $section $line_words
        }
    }
    return $found
}

# Give a tile's node its name at the top, where a port becomes the tile instance's pin
proc tile_node {tile node} {
    if {[string first : $node] < 0} {
        return $tile:$node
    }
    return $tile/$node
}

# Stitch each net that crosses the tile boundary into one network
# OpenSTA keeps one network for each net and joins none across a hierarchical pin, so with the top and
# tile SPEFs read alone the top wire of a tile output counts as zero. Each crossing net is therefore
# written once more with the tile's part added at the tile pin, and that file is read last.
proc stitch_boundary {top_file tile_file tiles out_file} {
    set top [read_spef_text $top_file]
    set tile [read_spef_text $tile_file]
    foreach unit {T_UNIT C_UNIT R_UNIT} {
        set top_unit [lsearch -inline -glob [dict get $top header] "\\*$unit *"]
        set tile_unit [lsearch -inline -glob [dict get $tile header] "\\*$unit *"]
        if {$top_unit eq "" || $top_unit ne $tile_unit} {
            stop "$top_file and $tile_file differ in $unit"
        }
    }
    set tile_names [dict get $tile names]
    set ports {}
    dict for {name body} [dict get $tile nets] {
        if {[lsearch -glob $body {\*P *}] >= 0} {
            set parts [sections $body $tile_names]
            foreach connection [dict get $parts *CONN] {
                if {[lindex $connection 0] eq "*P"} {
                    dict set ports [lindex $connection 1] [list [lindex [words [lindex $body 0] $tile_names] 2] $parts]
                }
            }
        }
    }
    set stream [open $out_file w]
    foreach line [dict get $top header] {
        if {$line ne ""} {
            puts $stream $line
        }
    }
    set top_names [dict get $top names]
    set count 0
    dict for {name body} [dict get $top nets] {
        if {[lsearch -glob $body {\*I *}] < 0} {
            continue
        }
        set parts [sections $body $top_names]
        set joined {}
        foreach connection [dict get $parts *CONN] {
            if {[lindex $connection 0] eq "*I" && [regexp {^(u_tile\d+):(.+)$} [lindex $connection 1] -> copy port]
                && $copy in $tiles && [dict exists $ports $port]} {
                lappend joined $copy $port
            }
        }
        if {![llength $joined]} {
            continue
        }
        set total [lindex [words [lindex $body 0] $top_names] 2]
        set connections [dict get $parts *CONN]
        set caps [dict get $parts *CAP]
        set resistors [dict get $parts *RES]
        foreach {copy port} $joined {
            lassign [dict get $ports $port] inner_total inner
            set total [expr {$total + $inner_total}]
            foreach connection [dict get $inner *CONN] {
                if {[lindex $connection 0] eq "*I"} {
                    lappend connections [lreplace $connection 1 1 $copy/[lindex $connection 1]]
                }
            }
            foreach line [dict get $inner *CAP] {
                lappend caps [list 0 {*}[lmap node [lrange $line 1 end-1] { tile_node $copy $node }] [lindex $line end]]
            }
            foreach line [dict get $inner *RES] {
                lappend resistors [list 0 {*}[lmap node [lrange $line 1 end-1] { tile_node $copy $node }] [lindex $line end]]
            }
        }
        puts $stream "\n*D_NET $name [format %.6g $total]\n*CONN"
        foreach connection $connections {
            puts $stream [join $connection " "]
        }
        foreach {label lines} [list *CAP $caps *RES $resistors] {
            puts $stream $label
            set index 0
            foreach line $lines {
                puts $stream [join [lreplace $line 0 0 [incr index]] " "]
            }
        }
        puts $stream *END
        incr count
    }
    close $stream
    return $count
}

# Read the parasitics, the tile's once for each copy
if {$top_spef ne "" && $tile_spef ne ""} {
    say "reading parasitics"
    foreach file [list $top_spef $tile_spef] {
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
        if {$divider ne "/"} {
            stop "$file divides names by '$divider', which read_spef -path cannot join to an instance path"
        }
    }
    read_spef $top_spef
    foreach tile $tiles {
        read_spef -path $tile $tile_spef
    }
    set boundary_spef [file join $scratch boundary_$code.spef]
    say "stitched [stitch_boundary $top_spef $tile_spef $tiles $boundary_spef] nets across the tile boundary"
    read_spef $boundary_spef
} elseif {$top_spef ne "" || $tile_spef ne ""} {
    stop "give both SPEFs or, for an estimate, neither"
}

# Count the port budgets from the top's own registers
# The top SDC measures its mean clock arrival at the registers that sign-off sees at the top. Flat, the tiles'
# registers and the SRAMs would join that mean, so both are left out of it here. The SDC sources the helper
# again, which restores its own procedure, so the replacement is put back after every source of it.
source /opt/signoff/sdc.tcl
proc top_latencies {command code result operation} {
    if {[string match */opt/signoff/sdc.tcl* $command]} {
        proc ::clock_arrival::latencies {{skip {}}} $::top_latencies_body
    }
}
proc ::clock_arrival::latencies {{skip {}}} {
    sta::worst_slack_cmd max
    set found {}
    foreach pin [sta::all_registers -clock_pins] {
        set cell [[[$pin instance] cell] name]
        if {[string match u_tile* [sta::get_full_name $pin]] || $cell in [concat $skip fakeram_256x64 fakeram7_64x28]} {
            continue
        }
        set vertex [lindex [$pin vertices] 0]
        set edge [active_edge $vertex]
        if {$edge eq ""} {
            continue
        }
        dict for {clock corners} [at_vertex $vertex $edge] {
            dict set found $clock $pin $corners
        }
    }
    return $found
}

# Read the top constraints as sign-off does
say "reading constraints/baelo_bsa.sdc"
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $code SIGNOFF_ROLE $corner] {
    set ::$name $value
    set ::env($name) $value
}
set here [pwd]
cd $root
set top_latencies_body [info body ::clock_arrival::latencies]
trace add execution source leave top_latencies
source constraints/baelo_bsa.sdc
trace remove execution source leave top_latencies
cd $here
say [format "port budgets count from clk at %.1f ps, the mean of the top's own registers" [mean_clock_arrival clk]]
foreach clock [all_clocks] {
    set_propagated_clock $clock
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Note a top without a clock tree
set clock_pins {}
foreach pin [all_registers -clock_pins] {
    dict set clock_pins [get_full_name $pin] 1
}
set direct 0
foreach pin [get_fanout -from [get_ports clk] -flat -pin_levels 1] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
        incr direct
    }
}
if {$direct > 1} {
    puts "flat_timing: note, clk drives $direct registers with no tree between, so the top's clock tree is not built"
}

# Read the top and boundary parasitics again
# The timer keeps the reduced model of each net that it timed while the SDC measured the clock, so the
# output loads reach the port nets only after this.
if {$top_spef ne ""} {
    read_spef $top_spef
    read_spef $boundary_spef
}

# Check the annotation
set unannotated 0
if {$top_spef ne ""} {
    lassign [unannotated_drivers] loaded partly
    set unannotated [expr {$loaded + $partly}]
    say "$loaded loaded drivers without parasitics, $partly partly without"
} else {
    say "note, no parasitics read, so wires count as zero"
}

# Collect the cells' pins where data paths enter and leave the tiles
# A pin's slack is that of the worst path through it, and every path through the inner side of a port's net
# crosses the boundary, so these pins give the boundary's slack without a path search. Clock pins are left
# out, because their slack is that of the paths that they clock.
set entering {}
set leaving {}
foreach tile $tiles {
    foreach port [get_pins $tile/*] {
        set net [get_nets -quiet $tile/[get_name $port]]
        if {$net eq ""} {
            continue
        }
        set direction [expr {[get_property $port direction] eq "input" ? "input" : "output"}]
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] eq $direction && ![sta::is_clock $pin]} {
                lappend [expr {$direction eq "input" ? "entering" : "leaving"}] $pin
            }
        }
    }
}
if {![llength $entering] || ![llength $leaving]} {
    stop "found no cell pin on the tile boundary"
}

# Report the worst slack at a set of boundary pins, how many fail, and the worst path
proc boundary {side pins} {
    set worst ""
    set failing 0
    foreach pin $pins {
        set slack [get_property $pin [dict get {max slack_max min slack_min} $side]]
        if {![string is double -strict $slack] || $slack > 1e20} {
            continue
        }
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
            set worst_pin $pin
        }
    }
    if {$worst eq ""} {
        stop "no $side path crosses the tile boundary"
    }
    set path [lindex [find_timing_paths -through $worst_pin -path_delay $side -group_path_count 1] 0]
    if {$path eq ""} {
        return [list $worst $failing "through [get_full_name $worst_pin]"]
    }
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    return [list $worst $failing "$from -> $to"]
}

# Report worst slack and TNS, over all paths and at the tile boundary
set failed 0
set table {}
foreach {side check} {max setup min hold} {
    say "timing $check"
    set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [sta::endpoint_violation_count $side]
    if {$slack < 0} {
        set failed 1
    }
    lappend table [format "%-6s %-13s %10.1f %12.1f %10d" $check all $slack $total $count]
    foreach {label pins} [list "into tiles" $entering "out of tiles" $leaving] {
        lassign [boundary $side $pins] slack count path
        lappend table [format "%-6s %-13s %10.1f %12s %10d  %s" $check $label $slack - $count $path]
    }
}
puts ""
puts "flat_timing: failing counts endpoints over all paths, and tile pins at the boundary"
puts [format "%-6s %-13s %10s %12s %10s  %s" check paths "worst ps" "TNS ps" failing "worst path"]
puts [join $table \n]
puts ""

# Write the worst paths with their clock arrivals
set paths_file [setting FLAT_PATHS ""]
if {$paths_file ne ""} {
    set count [setting FLAT_PATH_COUNT 20]
    set report [open $paths_file w]
    foreach side {max min} {
        sta::redirect_string_begin
        report_checks -path_delay $side -group_path_count $count -endpoint_path_count 1 -format full_clock_expanded \
            -fields {slew cap input_pins} -digits 1
        puts $report [sta::redirect_string_end]
    }
    close $report
    say "worst paths written to $paths_file"
}

# Give the verdict
if {$unannotated > 0 && !$estimate} {
    stop "$unannotated drivers have no parasitics"
}
set scope [expr {$estimate ? "estimate" : "sign-off"}]
if {$failed} {
    stop "negative slack in $mode at $corner ($scope)"
}
puts "flat_timing: PASS, $mode at $corner ($scope)"
