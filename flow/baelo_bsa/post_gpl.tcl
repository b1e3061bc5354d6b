# Port cells after global placement

# Bring the port buffers to their pins
# The placer puts a port buffer anywhere along the line from its pin to the logic, so each is moved to its
# pin before the resizer buffers the long side.
source [file join [file dirname [info script]] port_cells.tcl]
place_port_cells post-global-placement 0
