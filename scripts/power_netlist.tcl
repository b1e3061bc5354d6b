# Netlist with supply pins

read_db $::env(POWER_NETLIST_DB)
set block [ord::get_db_block]

# Check the supply pins of every instance
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
            if {$open <= 5} {
                puts "power_netlist: [$inst getName] pin [[$iterm getMTerm] getName] has no supply net"
            }
        }
    }
}
if {$open} {
    puts "power_netlist: FAIL, $open supply pins without a net"
    exit 1
}

# Write every instance, physical-only cells included
write_verilog -include_pwr_gnd $::env(POWER_NETLIST_OUT)
puts "power_netlist: wrote $::env(POWER_NETLIST_OUT), [llength [$block getInsts]] instances"
