# Timing repair after the clock tree

# Read the constraints again with the tree built
# Port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $::env(BSA_SDC)
estimate_parasitics -placement

# Repair setup
repair_timing_helper -setup

# Repair hold with the smallest delay cell
# Nearly every scan chain hop needs one hold buffer at the fast corner. Hold repair picks one buffer for the
# whole design by delay per area, which gave BUFx2 (4,898 at a 15 ps margin, 8.7% of the area) and, with the
# delay cells freed, HB4xp67 (8.5%). HB1xp67 is the smallest cell of the kit, so it is the only buffer left
# to this repair. The platform bars it with every *xp* cell.
set other_buffers [get_lib_cells {*/BUF* */HB2xp67_* */HB3xp67_* */HB4xp67_*}]
set_dont_use $other_buffers
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_*}]
repair_timing_helper -hold
unset_dont_use $other_buffers
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
check_placement -verbose
