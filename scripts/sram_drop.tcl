# SRAM supply drop probe

# Compares the power grid's local drop at each SRAM, with only the SRAMs drawing, on a routed top. With
# SRAM_DROP_PDN set, the database's grid is removed and that grid script is built in its place first, so
# that a grid change can be judged before the top is rebuilt. The straps on M9 serve as sources, so the
# figure leaves out the spread from the bumps and shows the path from M9 down into each macro.

set database $::env(SRAM_DROP_DB)
set grid_script [expr {[info exists ::env(SRAM_DROP_PDN)] ? $::env(SRAM_DROP_PDN) : ""}]
set sram_watts 0.008
set volts 0.7

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Build the other grid
if {$grid_script ne ""} {
    foreach name {VDD VSS} {
        foreach wire [[$block findNet $name] getSWires] {
            odb::dbSWire_destroy $wire
        }
    }
    source $grid_script
    pdngen
}

# Give every layer the platform's resistance
# The technology LEF has none. The platform's RC script gives kohm per um of minimum-width wire and kohm per
# cut; a layer's sheet resistance is that times its minimum width. M8 and M9 are not in it and take M7's.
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
    error "sram_drop: [dict size $sheet] metal layers in $::env(PLATFORM_DIR)/setRC.tcl, 7 expected"
}
foreach name {M8 M9} {
    [$tech findLayer $name] setResistance [dict get $sheet M7]
}
puts "sram_drop: sheet resistance [dict map {name value} $sheet {format %.3f $value}] ohm"

# Draw the SRAMs' power alone
set_pdnsim_net_voltage -net VDD -voltage $volts
set_pdnsim_net_voltage -net VSS -voltage 0
set srams {}
foreach inst [$block getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        psm::set_inst_power $inst [sta::cmd_scene] $sram_watts
        lappend srams [$inst getName]
    }
}
if {[llength $srams] != 13} {
    error "sram_drop: [llength $srams] SRAMs found, 13 expected"
}

# Solve and report each SRAM
set voltages [file rootname [file tail $database]]
if {$grid_script ne ""} {
    append voltages _ [file rootname [file tail $grid_script]]
}
append voltages _sram_drop.csv
analyze_power_grid -net VDD -voltage_file $voltages
set stream [open $voltages]
set found 0
foreach line [split [read $stream] \n] {
    lassign [split $line ,] name terminal layer x y voltage
    if {[lsearch -exact $srams $name] >= 0} {
        puts [format "sram_drop: %-24s %.2f mV" $name [expr {($volts - $voltage) * 1000.0}]]
        incr found
    }
}
close $stream
if {$found != 13} {
    error "sram_drop: $found of 13 SRAMs in $voltages"
}
