# Baelo-BSA top constraints

# Select the mode
# With no sign-off mode named, as in the flow, the mode is func. Unlike the tile, the top cannot leave the
# TAP's mode outputs free in the flow: the clock mux would then clock the register domain from clk and time
# the register port's 2 ns budgets against the core period. The flow repairs hold in shift and capture
# separately after the clock tree.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func bist shift capture}} {
    error "baelo_bsa.sdc: unknown mode $mode"
}

# Core clock
if {$mode in {func bist}} {
    set core_period 943.4
    set core_setup_uncertainty 30
} else {
    set core_period 10000
    set core_setup_uncertainty 200
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Register port clock
create_clock -name reg_clk -period 4000 [get_ports reg_clk]
set_clock_uncertainty -setup 80 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

# TAP clock
create_clock -name tck -period 20000 [get_ports tck]
set_clock_uncertainty -setup 400 [get_clocks tck]
set_clock_uncertainty -hold 8 [get_clocks tck]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs more, because they have only a typical view
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Test modes
# The TAP's MODE register drives test_mode and bist_mode from flops that have only QN, so the case value is
# put on each flop's QN, inverted. The tie cells that synthesis names after these flops match the pattern too,
# so only QN pins are taken.
set test_mode_qn [get_pins -of_objects [get_cells -hierarchical {u_tap.test_mode*}] -filter "direction == output && name == QN"]
set bist_mode_qn [get_pins -of_objects [get_cells -hierarchical {u_tap.bist_mode*}] -filter "direction == output && name == QN"]
switch $mode {
    func {
        # Hold the functional mode, with scan and BIST off and reg_clk through the clock mux.
        set_case_analysis 1 $test_mode_qn
        set_case_analysis 1 $bist_mode_qn
        set_case_analysis 0 [get_ports scan_en]
    }
    bist {
        # Hold BIST mode, in which the sequencer runs at speed and scan is off.
        set_case_analysis 1 $test_mode_qn
        set_case_analysis 0 $bist_mode_qn
        set_case_analysis 0 [get_ports scan_en]
    }
    shift {
        # Hold scan mode with the enable on, so that clk clocks the register domain and every chain shifts.
        set_case_analysis 0 $test_mode_qn
        set_case_analysis 1 $bist_mode_qn
        set_case_analysis 1 [get_ports scan_en]
        # The test procedure holds both core resets high while it shifts and captures, since the reset
        # synchronizers pass the pins straight through in scan.
        set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
    }
    capture {
        # Hold scan mode with the enable off for a capture edge of clk through the functional paths.
        set_case_analysis 0 $test_mode_qn
        set_case_analysis 1 $bist_mode_qn
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 1 [get_ports {rst_n reg_rst_n}]
    }
}

# Drivers and loads
# Inputs, the clocks included, are driven by a BUFx4 and every output sees 10 fF (a BUFx4 input and about
# 50 um of wire to the scratchpad's distribution network).
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set tap [at_mean_arrival tck]

# In scan the clock mux clocks the register domain from clk, so the register port counts from clk there.
if {$mode in {shift capture}} {
    set register $core
} else {
    set register [at_mean_arrival reg_clk]
}

# Activation port
set_input_delay {*}$core -max 613 [get_ports {act_valid act_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {act_valid act_data[*]}]
set_output_delay {*}$core -max 613 [get_ports act_ready]
set_output_delay {*}$core -min 0 [get_ports act_ready]

# Weight port
set_input_delay {*}$core -max 425 [get_ports {wgt_valid wgt_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {wgt_valid wgt_data[*]}]
set_output_delay {*}$core -max 425 [get_ports wgt_ready]
set_output_delay {*}$core -min 0 [get_ports wgt_ready]

# Result port
set_input_delay {*}$core -max 470 [get_ports res_ready]
set_input_delay {*}$core -min 0 [get_ports res_ready]
set_output_delay {*}$core -max 470 [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {res_valid res_data[*]}]

# Register port
# The flow's post-CTS session reads this file once for each mode, and OpenSTA can't move an input delay
# that has a reference pin to another clock. With BSA_FLOW_SESSION set, the register inputs therefore
# count from the clock's mean arrival as a number, the slow corner's for -max and the fast one's for -min.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
if {[info exists ::env(BSA_FLOW_SESSION)]} {
    set register_clock [lindex $register 1]
    set_input_delay -clock $register_clock -max [expr {2000 + [mean_clock_arrival $register_clock slow]}] $register_inputs
    set_input_delay -clock $register_clock -min [mean_clock_arrival $register_clock fast] $register_inputs
} else {
    set_input_delay {*}$register -max 2000 $register_inputs
    set_input_delay {*}$register -min 0 $register_inputs
}
set_output_delay {*}$register -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -min 0 [get_ports {reg_ack reg_rdata[*]}]

# TAP
set_input_delay {*}$tap -max 8000 [get_ports {tms tdi}]
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_output_delay {*}$tap -max 8000 [get_ports tdo]
set_output_delay {*}$tap -min 0 [get_ports tdo]

# Scan ports
if {$mode in {func bist}} {
    set scan_budget 283
} else {
    set scan_budget 3000
}
set_input_delay {*}$core -max $scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Asynchronous resets
# Bound each reset pin's paths to one core period and drop their hold checks. The pins are asserted
# asynchronously and released through the reset synchronizers, whose first stages alone see the release.
set resets [get_ports {rst_n reg_rst_n trst_n}]
set_max_delay 943.4 -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Register port crossing
# Bound the handshake and its held command and read data to one core period and drop their hold checks. The
# request and the acknowledge pass through two-flop synchronizers, and the data is stable while they are high.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# TAP crossing
# Bound the BIST requests and the status read-back to one core period and drop their hold checks. The
# requests are levels that a two-flop synchronizer takes, and the status is read only after it has settled.
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay 943.4 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
