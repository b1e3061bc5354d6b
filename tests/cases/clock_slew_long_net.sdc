# Clock slew case constraints

create_clock -name clk -period 943.4 [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
