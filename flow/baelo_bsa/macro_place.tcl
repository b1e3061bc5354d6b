# Tile and SRAM placement

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Find the one instance of a master whose name matches
proc find_macro {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name && [regexp $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 930 "macro placement: [llength $found] instances of $master_name match $pattern"
    }
    return [lindex $found 0]
}

# Place one macro with its lower-left corner at x, y
proc place_at {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Read the sizes
foreach {key name} {tile bsa_tile store fakeram_256x64 bitmap fakeram7_64x28} {
    set master [$db findMaster $name]
    set width($key) [expr {double([$master getWidth]) / $dbu}]
    set height($key) [expr {double([$master getHeight]) / $dbu}]
}

# Derive the column and row origins
# Column i holds tile i (south) and tile i+4 (north) with their weight SRAMs.
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set channel $::env(BSA_CHANNEL)
set gap $::env(BSA_SRAM_GAP)
for {set column 0} {$column < 4} {incr column} {
    set column_x($column) [expr {$core_x + $::env(BSA_SIDE_BAND) + $column * ($width(tile) + $channel)}]
}
set south_store_y [expr {$core_y + $::env(BSA_SOUTH_BAND)}]
set south_tile_y [expr {$south_store_y + $height(store) + $gap}]
set north_tile_y [expr {$south_tile_y + $height(tile) + $channel}]
set north_store_y [expr {$north_tile_y + $height(tile) + $gap}]

# Place the tiles
# The south row is mirrored about x, so that both rows have their inner edge on the spine channel.
for {set column 0} {$column < 4} {incr column} {
    set north [expr {$column + 4}]
    place_at [find_macro bsa_tile "^u_tile${column}\$"] $column_x($column) $south_tile_y MX
    place_at [find_macro bsa_tile "^u_tile${north}\$"] $column_x($column) $north_tile_y R0
}

# Place the weight SRAMs
# Each sits at the outer end of its tile's column, its pin edge (west in R0) facing into the column, where
# its fetch unit and the tile's weight pins are.
set right_end [expr {$width(tile) - $width(store)}]
foreach {tile column offset orientation} [list \
        0 0 0 MY  1 1 $right_end R0  2 2 0 MY  3 3 $right_end R0 \
        4 0 0 MY  5 1 $right_end R0  6 2 0 MY  7 3 $right_end R0] {
    set y [expr {$tile < 4 ? $south_store_y : $north_store_y}]
    set inst [find_macro fakeram_256x64 "^u_sram_weight${tile}(\$|\[./\])"]
    place_at $inst [expr {$column_x($column) + $offset}] $y $orientation
}

# Place the activation stores
# The low pair straddles the channel between columns 0 and 1, the high pair that between columns 2 and 3.
# Each pair faces its pins into the gap between them, which holds their collars and port registers.
set inset $::env(BSA_STORE_INSET)
set left_of_channel [expr {$width(tile) - $width(store) - $inset}]
foreach {name column offset orientation} [list \
        u_sram_low0 0 $left_of_channel MY  u_sram_low1 1 $inset R0 \
        u_sram_high0 2 $left_of_channel MY  u_sram_high1 3 $inset R0] {
    set inst [find_macro fakeram_256x64 "^${name}(\$|\[./\])"]
    place_at $inst [expr {$column_x($column) + $offset}] $south_store_y $orientation
}

# Place the bitmap SRAM
# It sits in the south band under the central channel, beside the issue unit that reads it ahead, and
# 16 rows below the SRAM row.
set spine_x [expr {$column_x(1) + $width(tile) + $channel / 2.0}]
set bitmap_x [expr {$spine_x - $width(bitmap) / 2.0}]
set bitmap_y [expr {$south_store_y - $height(bitmap) - 4.32}]
place_at [find_macro fakeram7_64x28 "^u_sram_bitmap(\$|\[./\])"] $bitmap_x $bitmap_y R0

# Fence the west port logic
# The register port's crossing and read-data registers, its reset synchronizers and clock mux, and the TAP
# sit in the south band's west end, beside the west pins (pins.tcl), so that the 2.0 ns and 8 ns port paths
# run between neighbouring cells. On release 1.0 the placer spread these cells up to 145 um east along the
# tile row, and the port nets ran that far. The fence is exclusive, so its members' other logic lies at its
# edge, and port_cells.tcl adds the port buffers.
set fence_x0 $core_x
set fence_y0 $core_y
set fence_x1 [expr {$core_x + $::env(BSA_WEST_FENCE_WIDTH)}]
set fence_y1 [expr {$south_store_y - $::env(MACRO_ROWS_HALO_Y)}]
set fence [odb::dbRegion_create $block west_ports]
$fence setRegionType EXCLUSIVE
odb::dbBox_create $fence [expr {int($fence_x0 * $dbu)}] [expr {int($fence_y0 * $dbu)}] \
    [expr {int($fence_x1 * $dbu)}] [expr {int($fence_y1 * $dbu)}]
set group [odb::dbGroup_create $fence west_ports]
set members 0
foreach inst [$block getInsts] {
    if {[regexp {^(u_reg_cdc|u_reg_clk_mux|u_reg_reset_sync|u_reg_core_reset_sync|u_tap)[./]} [$inst getName]]} {
        $group addInst $inst
        incr members
    }
}
if {$members == 0} {
    utl::error FLW 931 "macro placement: no west port logic found for the fence"
}
utl::info FLW 932 [format "macro placement: %d west port cells fenced in %.1f x %.1f um" $members \
    [expr {$fence_x1 - $fence_x0}] [expr {$fence_y1 - $fence_y0}]]
