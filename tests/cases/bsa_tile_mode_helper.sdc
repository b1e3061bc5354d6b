# Tile mode file that still needs the sign-off helper
# Corner: slow (SS)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 943.4 [get_ports {clk}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan off
# Hold scan off in functional mode, where the shift paths and the clock gates' test enables are idle.
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 566 [get_ports {slc_valid slc_data[*] slc_row[*] slc_high slc_bank slc_first_group slc_last_group}]
set_input_delay {*}$outside -min 0 [get_ports {slc_valid slc_data[*] slc_row[*] slc_high slc_bank slc_first_group slc_last_group}]
set_input_delay {*}$outside -max 472 [get_ports {weight_write weight_bank weight_word[*] weight_data[*] rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {weight_write weight_bank weight_word[*] weight_data[*] rst_n}]
set_input_delay {*}$outside -max 377 [get_ports {unload_shift}]
set_input_delay {*}$outside -min 0 [get_ports {unload_shift}]
set_output_delay {*}$outside -max 566 [get_ports {unload_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {unload_data[*]}]
set_input_delay {*}$outside -max 283 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$outside -max 283 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
