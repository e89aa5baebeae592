# trial global route of the placed design, for the congestion map
read_db $::env(TPP_ODB)
source [file dirname [info script]]/route_layers.tcl
source [file dirname [info script]]/global_route.tcl
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(TPP_OUT)/congestion.rpt
write_db $::env(TPP_OUT)/trial_route.odb
