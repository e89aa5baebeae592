# The router's own capacity, set only here because the placer would inflate cells by these figures.
# Metal2 and Metal3 keep more tracks than the usual 0.65 and 0.5, because every net that passes an SRAM
# goes through a street beside the column or around a position table, where run 09 left 137 overflowed
# tiles. A region adjustment for just those places corrupts the router's capacities (run 10).
# Metal5 keeps 0.05 only: run 12 overflowed 53 tiles, 41 of them on Metal5, one track each, at the east
# mouths of the channels between the event-buffer SRAMs (x 835-842 um); a trial route of its tree database
# with 0.05 gave none. Metal3 keeps 0.35: on commit 90309cb the incremental route after the flow's
# repair_timing stopped on 9 tiles one track over on Metal3 and Metal5 at the same mouths (y 338-490 um), and
# a full route of that database with 0.4 left 3 tiles over, with 0.38 3, and with 0.35 none.
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.05

# The abstract that the chip holds (views/tpp.lef, release 1.0) obstructs every layer from the west edge to
# x = 2021.425 um, not to the east edge at 2029.28 um: write_abstract_lef draws the obstruction over the
# block's own shapes, and in release 1.0 the easternmost wire ended there. The east edge has no pins, so a
# routing blockage over the strip east of that line on the signal layers keeps every wire inside the frozen
# obstruction. scripts/views.tcl takes the blockages off before it writes the abstract, checks that no
# shape reaches past the line, and writes the obstruction with that edge (doc/integration.rst).
set tpp_obstruction_east 2021.425
set tpp_block [ord::get_db_block]
set tpp_dbu [$tpp_block getDbUnitsPerMicron]
set tpp_die [$tpp_block getDieArea]
set tpp_x1 [expr { round($tpp_obstruction_east * $tpp_dbu) }]
if { $tpp_x1 >= [$tpp_die xMax] } {
  error "global_route.tcl: the frozen obstruction edge $tpp_obstruction_east um lies outside the die"
}
set tpp_blocked 0
foreach tpp_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set tpp_layer [[ord::get_db_tech] findLayer $tpp_name]
  if { $tpp_layer eq "NULL" } {
    error "global_route.tcl: no layer $tpp_name"
  }
  odb::dbObstruction_create $tpp_block $tpp_layer $tpp_x1 [$tpp_die yMin] [$tpp_die xMax] [$tpp_die yMax]
  incr tpp_blocked
}
puts "global_route.tcl: routing blocked east of $tpp_obstruction_east um on $tpp_blocked layers"

