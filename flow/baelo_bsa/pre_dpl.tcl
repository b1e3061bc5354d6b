# Port cells before detailed placement

# Bring the port cells that the resizer added to their pins
source [file join [file dirname [info script]] port_cells.tcl]
place_port_cells pre-detailed-placement 0
