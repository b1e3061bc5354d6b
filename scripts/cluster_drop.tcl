# Clock buffer cluster drop probe
# Compares the local static drop of a routed top before and after flow/baelo_bsa/spread_clock_buffers.tcl,
# so that the spreading can be judged before the top is rebuilt. Run it through the flow (make
# top-cluster-drop), which loads the platform's slow views. Power comes from the timer with its default activity,
# and the straps on M9 serve as sources, so the figures are the grid's local drop below M9 and compare only
# with each other, not with sign-off's.
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
foreach library $::env(SLOW_LIB_FILES) {
    read_liberty $library
}
read_db $::env(CLUSTER_DROP_DB)
source $::env(LAYER_PARASITICS_FILE)
read_spef $::env(CLUSTER_DROP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(BSA_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set volts 0.7

# Give every layer the platform's resistance
# As in scripts/sram_drop.tcl: kohm per um of minimum-width wire times the minimum width, M8 and M9 as M7.
set rc_script [open $::env(PLATFORM_DIR)/setRC.tcl]
set sheet {}
foreach line [split [read $rc_script] \n] {
    if {[regexp {^set_layer_rc -layer (M\d) -resistance (\S+)} $line all name value]} {
        set layer [$tech findLayer $name]
        dict set sheet $name [expr {$value * 1000.0 * [$layer getWidth] / [$tech getDbUnitsPerMicron]}]
        $layer setResistance [dict get $sheet $name]
    } elseif {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line all name value]} {
        [$tech findLayer $name] setResistance [expr {$value * 1000.0}]
    }
}
close $rc_script
if {[dict size $sheet] != 7} {
    error "cluster_drop: [dict size $sheet] metal layers in $::env(PLATFORM_DIR)/setRC.tcl, 7 expected"
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [dict get $sheet M7]
}
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Report the worst points of one solution
proc worst_points {stage file} {
    set points {}
    set stream [open $file]
    gets $stream
    while {[gets $stream line] >= 0} {
        lassign [split $line ,] name terminal layer x y voltage
        if {[string is double -strict $voltage]} {
            lappend points [list [expr {$voltage * 1000.0}] $name $x $y]
        }
    }
    close $stream
    if {[llength $points] == 0} {
        error "cluster_drop: no point in $file"
    }
    set points [lsort -real -decreasing -index 0 $points]
    foreach point [lrange $points 0 4] {
        lassign $point drop name x y
        puts [format "cluster_drop: %s %.2f mV at %s (%s, %s)" $stage $drop $name $x $y]
    }
}

# Solve VSS as built, then with the clock buffers spread
set before $::env(RESULTS_DIR)/cluster_drop_before.csv
analyze_power_grid -net VSS -voltage_file $before
worst_points before $before
source $::env(PROJECT_ROOT)/flow/baelo_bsa/spread_clock_buffers.tcl
lassign [spread_clock_buffers] buffers moved
puts "cluster_drop: $moved of $buffers large clock buffers moved"
remove_fillers
detailed_placement
set after $::env(RESULTS_DIR)/cluster_drop_after.csv
analyze_power_grid -net VSS -voltage_file $after
worst_points after $after
puts "cluster_drop: done"
