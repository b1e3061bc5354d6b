# Baelo-BSA tile constraints

# Select the mode
# With no sign-off mode named, as in the flow, the mode is func and scan_en and test_mode stay free, so that
# repair sees the shift paths and the scan enable tree at the core period.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set scan_free 0
} else {
    set mode func
    set scan_free 1
}
if {$mode ni {func shift capture}} {
    error "bsa_tile.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
    set period 943.4
    set setup_uncertainty 30
} else {
    set period 10000
    set setup_uncertainty 200
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan controls per mode
if {!$scan_free} {
    switch $mode {
        func {
            # Hold scan off in functional mode, where the shift paths and the clock gates' test enables are idle.
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 0 [get_ports test_mode]
        }
        shift {
            # Hold the scan enable and the clock gates' test enable on while the chains shift.
            set_case_analysis 1 [get_ports scan_en]
            set_case_analysis 1 [get_ports test_mode]
        }
        capture {
            # Capture through the functional inputs with every gated clock running.
            set_case_analysis 0 [get_ports scan_en]
            set_case_analysis 1 [get_ports test_mode]
        }
    }
}

# Drivers and loads
# Inputs, the clock included, are driven by a BUFx4 of the top's repeater chains, and every output sees 5 fF
# (a BUFx4 input and about 20 um of M4 at the top).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Fanout bound
# A bank-select net of 92 loads behind one BUFx24 broke the Liberty slew limit at the fast corner once routed,
# while the placement estimate passed it. Repair splits every net above 32 loads. Clock leaves stay under
# the bound (23 loads at most).
set_max_fanout 32 [current_design]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Slice broadcast from the spine register
set broadcast [get_ports {slc_valid slc_data[*] slc_row[*] slc_high slc_bank slc_first_group slc_last_group}]
set_input_delay {*}$outside -max 566 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# Weight bank writes from the tile's fetch unit
set weight [get_ports {weight_write weight_bank weight_word[*] weight_data[*]}]
set_input_delay {*}$outside -max 472 $weight
set_input_delay {*}$outside -min 0 $weight

# Unload port to the merge unit
set_input_delay {*}$outside -max 377 [get_ports unload_shift]
set_input_delay {*}$outside -min 0 [get_ports unload_shift]
set_output_delay {*}$outside -max 566 [get_ports {unload_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {unload_data[*]}]

# Synchronized core reset
set_input_delay {*}$outside -max 472 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan ports
if {$mode eq "func"} {
    set scan_budget 283
} else {
    set scan_budget 3000
}
set scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
