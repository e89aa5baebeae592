# The router's own capacity, set only here because the placer would inflate cells by these figures.
# Metal2 and Metal3 keep more tracks than the usual 0.65 and 0.5, because every net that passes an SRAM
# goes through a street beside the column or around a position table, where run 09 left 137 overflowed
# tiles. A region adjustment for just those places corrupts the router's capacities (run 10).
# Metal5 keeps 0.05 only: run 12 overflowed 53 tiles, 41 of them on Metal5, one track each, at the east
# mouths of the channels between the event-buffer SRAMs (x 835-842 um); a trial route of its tree database
# with 0.05 gave none.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05
