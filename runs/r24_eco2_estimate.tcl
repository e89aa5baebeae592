# Probe of run 24's second repair round: why the round's estimate put the hit-lane-1 table gate's enable at
# +0.112 ns while the routed database kept it at -0.021 ns (runs/r25_release.rst, Run 24's second round).
#
# Run from the project's root on a build that holds run 24's eco and eco2 databases and the sign-off
# extractions that make eco2 and make eco3 wrote (build/signoff/eco-input-eco2, eco-input-eco3):
#
#   TPP_PROBE_BUILD=$PWD/build make --no-print-directory -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk \
#     WORK_HOME=$PWD/build/probe FILTER_LANES=2 NUM_CORES=2 FLOW_VARIANT=probe CORNERS="slow typ fast" \
#     MATCH_CELL_FOOTPRINT=0 TPP_PROBE_STAGE=repair run RUN_SCRIPT=$PWD/runs/r24_eco2_estimate.tcl \
#     RUN_LOG_NAME_STEM=probe_repair
#
# and again with TPP_PROBE_STAGE=routed and TPP_PROBE_STAGE=dropped (and RUN_LOG_NAME_STEM to match).
#
# It repeats the round's setup repair (the same repair_timing call as make eco2, hold margin aside) on the
# first round's database with sign-off's extraction read on top of the Steiner estimate, reports the path
# and the nets at the swapped gate as the resizer then holds them, and reports the same path on the second
# round's routed database with sign-off's extraction of it (routed). The stage dropped shows what the first
# round's reading of the SPEF with some nets left out (flow/eco.tcl, read_source_spef) gives those nets: the
# Steiner estimate, then sign-off's SPEF without net10421 read on top.

source [file dirname [info script]]/../flow/eco_lib.tcl
set build $::env(TPP_PROBE_BUILD)
set results $build/flow/results/ihp-sg13g2/tpp
set gate u_hit_lane1/u_pos/u_gate/u_cell/GATE
set nets {net10421 u_sequencer/_092_}

proc probe_report { title } {
  puts "=== $title"
  report_checks -path_delay max -to $::gate -corner slow -fields {slew cap} -digits 3
  foreach net $::nets {
    report_net -corner slow -digits 4 $net
  }
}

if { $::env(TPP_PROBE_STAGE) eq "dropped" } {
  eco_load $results/eco/6_final.odb $results/eco/6_final.sdc
  estimate_parasitics -placement
  puts "=== net10421, Steiner estimate"
  report_net -corner slow -digits 4 net10421
  set list $::env(RESULTS_DIR)/probe_dropped_nets.txt
  set f [open $list w]
  puts $f net10421
  close $f
  set spef $::env(RESULTS_DIR)/probe_slow.spef
  puts [exec python3 [file dirname [info script]]/../scripts/spef_drop_nets.py \
    [glob $build/signoff/eco-input-eco2/parasitics/slow_*.spef] $spef $list]
  read_spef -corner slow $spef
  puts "=== net10421, after sign-off's SPEF without it is read"
  report_net -corner slow -digits 4 net10421
} elseif { $::env(TPP_PROBE_STAGE) eq "routed" } {
  eco_load $results/eco2/6_final.odb $results/eco2/6_final.sdc
  read_spef -corner slow [glob $build/signoff/eco-input-eco3/parasitics/slow_*.spef]
  probe_report "second round's routed database, sign-off extraction"
} else {
  eco_load $results/eco/6_final.odb $results/eco/6_final.sdc
  remove_fillers
  source_env_var_if_exists FASTROUTE_TCL
  global_route
  estimate_parasitics -placement
  foreach corner {slow typ fast} {
    read_spef -corner $corner [glob $build/signoff/eco-input-eco2/parasitics/${corner}_*.spef]
  }
  probe_report "first round's database, sign-off extraction"
  global_route -start_incremental
  repair_timing -setup_margin 0.05 -sequence sizeup,swap -repair_tns 100 -skip_gate_cloning \
    -skip_buffer_removal -skip_last_gasp -setup -verbose
  probe_report "after the second round's repair, as the resizer holds the parasitics"
}
