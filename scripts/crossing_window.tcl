# The window in which clk must sample the front end's down_seen twice, on a routed database at one corner, for
# release 1.3's front end (commit 09aad3e, make crossing-window). The current front end holds down_seen until the
# clk side's answer has come back (tpp_apb, u_sync_taken), so it has no such window, and this script is neither
# in the build nor in make signoff. In release 1.3, after a short rst_n pulse the front end holds down_seen high for one pclk period, from pclk edge e3 to e4, and
# the request can rise at e4. tpp_config arms only if one clk edge samples down_seen high and the next samples the
# request low (tpp_config: armed needs reset_seen, set from the synchronized down_seen, and a low synchronized
# request). Two clk edges must therefore fit in the window
#   W = Tpclk - (A_down + setup_down - L_down) + (A_req - L_req - hold_req)
# where A is the arrival of the rising data at the first synchronizer flop after the launching pclk edge (its
# clock latency included: the largest for down_seen, the smallest for the request), L the clk latency at that
# flop, and setup and hold the flop's library values; the clk period must be at most W / 2 less the clock
# uncertainty. One corner a run: TPP_CORNER (slow, typ or fast), TPP_ODB, TPP_SPEF_DIR (sign-off parasitics,
# <corner name>.spef). Prints one WINDOW line and fails if a figure cannot be read from a report.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set corner $::env(TPP_CORNER)
switch $corner {
  slow {
    set cell_lib sg13g2_stdcell_slow_1p08V_125C
    set sram_suffix slow_1p08V_125C
    set signoff_corner slow_1p08V_125C
  }
  typ {
    set cell_lib sg13g2_stdcell_typ_1p20V_25C
    set sram_suffix typ_1p20V_25C
    set signoff_corner typ_1p20V_25C
  }
  fast {
    set cell_lib sg13g2_stdcell_fast_1p32V_m40C
    # the SRAMs have no -40 C view; their fast corner is at -55 C
    set sram_suffix fast_1p32V_m55C
    set signoff_corner fast_1p32V_m40C
  }
  default {
    error "unknown corner $corner"
  }
}
read_liberty $platform/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_suffix.lib
}
read_db $::env(TPP_ODB)
set spef $::env(TPP_SPEF_DIR)/$signoff_corner.spef
if {![file exists $spef]} {
  error "crossing_window: sign-off parasitics $spef are missing"
}
read_spef $spef

# the rated periods; only the edges' latencies and the data arrivals are read
set pclk_period 25.0
set uncertainty 0.225
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_propagated_clock [all_clocks]

# the launching flops and the first synchronizer stages, by the names that synthesis gives them
proc one_cell {pattern} {
  set cells [get_cells $pattern]
  if {[llength $cells] != 1} {
    error "crossing_window: $pattern matches [llength $cells] cells"
  }
  return [get_full_name [lindex $cells 0]]
}
set down_from [one_cell {u_apb/down_seen*}]
set down_to [one_cell {u_config/u_sync_down/stage1*}]
set req_from [one_cell {u_apb/state[2]*}]
set req_to [one_cell {u_config/u_sync_req/stage1*}]

# arrival after the launching edge, clk latency at the capturing flop, and the library check value, from the report
proc figures {kind from to check} {
  # the body runs in the scope of with_output_to_variable, so the command is built here
  set command [list report_checks -path_delay $kind -from [get_cells $from] -rise_to [get_pins $to/D] \
    -unconstrained -format full_clock_expanded -digits 3]
  with_output_to_variable text $command
  puts $text
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+clock pclk \(rise edge\)} $text -> launch_delay launch]} {
    error "crossing_window: no pclk edge in the report of $from"
  }
  if {![regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "crossing_window: no data arrival in the report of $from"
  }
  if {![regexp {\n\s*([-0-9.]+)\s+([-0-9.]+)\s+clock clk \(rise edge\)} $text -> capture_delay capture]} {
    error "crossing_window: no clk edge in the report of $to"
  }
  set clock_pin ""
  foreach line [split $text "\n"] {
    if {[string first " $to/CLK (" $line] >= 0} {
      set clock_pin [lindex $line 1]
    }
  }
  if {![string is double -strict $clock_pin]} {
    error "crossing_window: no clock pin line for $to"
  }
  if {![regexp "\\n\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+library $check time" $text -> value]} {
    error "crossing_window: no library $check time in the report of $to"
  }
  return [list [expr {$arrival - $launch}] [expr {$clock_pin - $capture}] $value]
}

lassign [figures max $down_from $down_to setup] a_down l_down setup_value
lassign [figures min $req_from $req_to hold] a_req l_req hold_value
# the report gives the setup time as a negative step to the required time, and the hold time as the step itself
set setup [expr {-$setup_value}]
set hold $hold_value
set window [expr {$pclk_period - ($a_down + $setup - $l_down) + ($a_req - $l_req - $hold)}]
set bound [expr {$window / 2.0 - $uncertainty}]
puts [format "WINDOW %s A_down %.3f setup %.3f L_down %.3f A_req %.3f hold %.3f L_req %.3f W %.3f ns clk period at most %.3f ns" \
  $corner $a_down $setup $l_down $a_req $hold $l_req $window $bound]
