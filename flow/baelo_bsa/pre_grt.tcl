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

# Route the clock trees wide on M5 to M7
# Clock wire on M4 and M5 at the default width has 0.02 kOhm/um, and on release 1.0 level-5 nets of 60 to
# 125 um with 9 to 13 BUFx24 loads read 88 to 130 ps at the typical corner. A global-route trial on the
# first 1.1 build took the pins over 60 ps there from 230 to 36 with double width and spacing on M5 to M7.
create_ndr -name clock_wide -spacing {M4:M7 *2} -width {M4:M7 *2}
set clock_nets 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && ![$net isSpecial]} {
        assign_ndr -ndr clock_wide -net [$net getName]
        incr clock_nets
    }
}
set_routing_layers -signal M2-M7 -clock M5-M7
utl::info FLW 974 "pre-global-route: $clock_nets clock nets routed wide on M5 to M7"

# Bring the port cells that the repairs added to their pins
source [file join [file dirname $::env(PRE_GLOBAL_ROUTE_TCL)] port_cells.tcl]
place_port_cells pre-global-route 1

# Legalize the new buffers
detailed_placement
check_placement -verbose
