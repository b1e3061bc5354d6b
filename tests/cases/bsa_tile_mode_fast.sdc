# Tile mode file of the fast corner, read at the slow corner
# Corner: fast (FF)

set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 943.4 [get_ports {clk}]
