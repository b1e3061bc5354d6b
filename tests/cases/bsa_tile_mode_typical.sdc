# Tile mode file of the typical corner, read at the slow corner
# Corner: typical (TT)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 943.4 [get_ports {clk}]
