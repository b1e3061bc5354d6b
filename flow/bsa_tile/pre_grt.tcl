# Tile global-route capacity

# Reserve more of M2 and M3
# The first pass of detailed routing left 8,538 violations, nearly all on M2 and M3 (eolKeepOut, recheck,
# spacing and shorts at the cells' pins), while global routing filled M2 and M3 to 48% and M4 and M5 to 16%
# and 11%. Less M2 and M3 capacity moves the longer connections up and leaves the pins room.
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.40
set_global_routing_layer_adjustment M4-M6 0.20
