# Case-held nets

# Buffer the nets that case analysis holds
# Every mode holds scan_en and the TAP's mode outputs by case analysis, so the placement repair left the
# scan enable's 4,400 loads and test_mode's 13 loads across the die on single drivers. The case values are
# lifted while the design is repaired, and set again after.
set mode_pins [get_pins -of_objects [get_cells -hierarchical {u_tap.test_mode* u_tap.bist_mode*}] \
    -filter "direction == output && name == QN"]
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
unset_case_analysis $mode_pins
repair_design_helper
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 1 $mode_pins

# Bring the port cells that the repairs added to their pins
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] port_cells.tcl]
place_port_cells pre-global-route 1

# Legalize the new buffers
detailed_placement
check_placement -verbose
