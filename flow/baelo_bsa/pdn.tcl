# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the SRAM rows
# Each row is the span in y of the SRAMs on one side of the spine, widened by the M8 pitch on both sides.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
set row_pitch 6.0
set south_row {1e9 -1e9}
set north_row {1e9 -1e9}
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set bottom [expr {double([$box yMin]) / $dbu - $row_pitch}]
    set top [expr {double([$box yMax]) / $dbu + $row_pitch}]
    if {$top < $middle} {
        set south_row [list [expr {min([lindex $south_row 0], $bottom)}] [expr {max([lindex $south_row 1], $top)}]]
    } else {
        set north_row [list [expr {min([lindex $north_row 0], $bottom)}] [expr {max([lindex $north_row 1], $top)}]]
    }
}

# Rails and lower straps
# The M9 straps become the block's supply pins, where the bumps land.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps
# They cross the tiles' M6 supply pins and the top's own M6 straps alike.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# M8 straps
# Over each SRAM row the straps are at the layer's widest and twice as dense as elsewhere. The rest of the
# core is split at the rows into three sections of the regular straps.
set regular_pitch 12.0
set sections [list \
    $core_bottom [lindex $south_row 0] $regular_pitch 1.6 4.4 \
    [lindex $south_row 0] [lindex $south_row 1] $row_pitch 2.0 1.0 \
    [lindex $south_row 1] [lindex $north_row 0] $regular_pitch 1.6 4.4 \
    [lindex $north_row 0] [lindex $north_row 1] $row_pitch 2.0 1.0 \
    [lindex $north_row 1] $core_top $regular_pitch 1.6 4.4]
foreach {bottom top pitch width spacing} $sections {
    set count [expr {int(($top - $bottom) / $pitch)}]
    if {$count > 0} {
        add_pdn_stripe -grid top -layer M8 -width $width -spacing $spacing -pitch $pitch \
            -offset [expr {$bottom - $core_bottom + ($top - $bottom - $count * $pitch + $spacing) / 2.0}] \
            -number_of_straps $count
    }
}

# M9 straps
# The bumps land on these, so every bump footprint covers at least two straps of its own net.
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.0

# Vias between layers
# The M6 to M7 and M8 to M9 arrays get explicit cut pitches, because pdngen's default arrays break the
# V6 and V8 spacing rules of the kit's deck.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tile connection
# The tiles bring M6 straps as supply pins, and the top's M7 straps pass over them.
define_pdn_grid -name tile -macro -cells bsa_tile -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAM connection
# The SRAMs' supply pins are M4 stripes across the macro. M5 straps at half the core pitch cross them.
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 1.23 -pitch 2.7 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Bitmap SRAM connection
# The bitmap SRAM draws as much as a weight SRAM through a seventh of its area: on the grid above, only one
# M6 strap and one M7 strap of each net crossed it, and its static drop was 3.8% where the other SRAMs read
# about 1%. Its own M5, M6 and M7 straps take the current down from M8 over its whole face. With only the
# SRAMs drawing (scripts/sram_drop.tcl), the drop at the bitmap SRAM went from 20.4 to 5.4 mV, against 4.1
# to 4.5 mV at the others.
define_pdn_grid -name bitmap_sram -macro -cells fakeram7_64x28 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid bitmap_sram -layer M5 -width 0.12 -spacing 0.33 -pitch 0.9 -offset 0.3
add_pdn_stripe -grid bitmap_sram -layer M6 -width 0.288 -spacing 0.096 -pitch 0.768 -offset 0.2
add_pdn_stripe -grid bitmap_sram -layer M7 -width 0.544 -spacing 0.536 -pitch 2.16 -offset 0.5
add_pdn_connect -grid bitmap_sram -layers {M4 M5}
add_pdn_connect -grid bitmap_sram -layers {M5 M6}
add_pdn_connect -grid bitmap_sram -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid bitmap_sram -layers {M7 M8}
