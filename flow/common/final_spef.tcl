# Final report parasitics

# Read the extraction at every corner
# The stock final report reads its SPEF once, without -corner, and the fast corner is then annotated
# differently (the tile's bank-select net carried 12.6 to 16.6 fF of wire there against 24.5 fF, and read
# 301.8 ps of slew against sign-off's 347.6 ps). Each corner gets its own read.
rename ::read_spef ::read_spef_once
proc ::read_spef {args} {
    foreach corner $::env(CORNERS) {
        ::read_spef_once -corner $corner {*}$args
    }
}
