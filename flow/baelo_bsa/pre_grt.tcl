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

# Route the clock trees on M5 to M7
# Clock wire on M4 at 0.02 kOhm/um gave level-5 nets of 60 to 125 um with 9 to 13 BUFx24 loads 88 to
# 130 ps at the typical corner on release 1.0. Double width and spacing on M4 to M7 did better at global
# route, but the detailed router could not keep the wide wires rectangular on M4 and M5 (5,079 Rect Only
# violations after two passes), so the clock nets keep the default width and only leave M2 to M4.
set_routing_layers -signal M2-M7 -clock M5-M7

# Bring the port cells that the repairs added to their pins
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] port_cells.tcl]
place_port_cells pre-global-route 1

# Legalize the new buffers
detailed_placement
check_placement -verbose
