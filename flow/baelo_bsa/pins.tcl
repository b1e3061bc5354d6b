# Top pin sides

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set right [expr {double([$die xMax]) / $dbu}]

# Put the clock and reset at the middle of the south edge
# The clock trunk starts there and runs up the central channel.
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle - 3.0}] [expr {$middle + 3.0}]] \
    -pin_names [get_ports {clk rst_n}]

# Put the activation port west and the weight port east of them on the south edge
set_io_pin_constraint -region [format "bottom:0-%.3f" [expr {$middle - 4.0}]] -pin_names [get_ports act_*]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" [expr {$middle + 4.0}] $right] -pin_names [get_ports wgt_*]

# Put the result port on the north edge
set_io_pin_constraint -region top:* -pin_names [get_ports res_*]

# Put the register port and the TAP on the west edge, beside their fence
set fence [$block findRegion west_ports]
if {$fence eq "NULL"} {
    utl::error FLW 951 "pins: the west_ports fence is missing"
}
set fence_box [lindex [$fence getBoundaries] 0]
set_io_pin_constraint -region [format "left:%.3f-%.3f" [expr {double([$fence_box yMin]) / $dbu + 0.5}] \
    [expr {double([$fence_box yMax]) / $dbu - 0.5}]] -pin_names [get_ports {reg_* tck trst_n tms tdi tdo}]

# Put the scan ports on the east edge
set_io_pin_constraint -region right:* -pin_names [get_ports scan_*]
