# How soon the clk domain's reset reaches the front end's synchronizer of down_taken, against the front end's view of
# rst_n, on a routed database at one corner. It only reports.
#
# The front end takes down_taken (the clk side's answer to down_seen) only while its view of rst_n shows the clk
# domain up (tpp_apb). A high that it samples then must be the answer to the latest reset, not one left from
# before it. rst_n clears down_taken through the clk reset synchronizer and the reset tree. The view's second stage
# (u_rst_mon/stage2) samples the fall first at some pclk edge e, and the view rises at e + 2 at the earliest; by
# then u_sync_taken's second stage must show the cleared value, so its first stage must sample it at e + 1 at the
# latest. That holds when
#   M = Tpclk - (A_taken + setup_taken - L_taken) + (A_mon + setup_mon - L_mon)
# is positive, where A_taken is the latest arrival at u_sync_taken/stage1's D of the fall of down_taken caused by
# rst_n's fall, A_mon the earliest arrival at u_rst_mon/stage2's D of stage1's clear, L the pclk latency at each
# flop and setup the flop's library setup time. The paths run through the flops' clear arcs. No derate is set.
# One corner a run: TPP_CORNER (slow, typ or fast), TPP_ODB, TPP_SPEF_DIR (sign-off parasitics,
# <corner name>.spef). Prints one REACH line and fails if a figure cannot be read from a report.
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
    error "answer_reach: unknown corner $corner"
  }
}
read_liberty $platform/lib/$cell_lib.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_$sram_suffix.lib
}
read_db $::env(TPP_ODB)
set spef $::env(TPP_SPEF_DIR)/$signoff_corner.spef
if {![file exists $spef]} {
  error "answer_reach: sign-off parasitics $spef are missing"
}
read_spef $spef

# rst_n is launched from a pclk edge here only so that the reports show the capturing pclk edge, its latency and
# the library setup time; the arrivals are read after that launching edge
set pclk_period 25.0
create_clock -name clk -period 7.5 [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_propagated_clock [all_clocks]
set_input_delay 0 -clock pclk [get_ports rst_n]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# time through the flops' asynchronous clear arcs
set sta_preset_clear_arcs_enabled 1

# the one flop that the pattern names (a tie cell may share the flop's name)
proc one_cell {pattern} {
  set flops {}
  foreach cell [get_cells $pattern] {
    set name [get_full_name $cell]
    if {[llength [get_pins -quiet $name/CLK]]} {
      lappend flops $name
    }
  }
  if {[llength $flops] != 1} {
    error "answer_reach: $pattern matches [llength $flops] flops"
  }
  return [lindex $flops 0]
}
set answer [one_cell {u_config/down_taken*}]
set taken [one_cell {u_apb/u_sync_taken/stage1*}]
set mon1 [one_cell {u_rst_mon/stage1*}]
set mon2 [one_cell {u_rst_mon/stage2*}]

# arrival of rst_n's fall at the flop's D through the given clear, pclk latency at the flop, and the library's
# setup (max) or hold (min) time
proc figures {kind through to} {
  set command [list report_checks -path_delay $kind -fall_from [get_ports rst_n] -through [get_pins $through/Q] \
    -to [get_pins $to/D] -format full_clock_expanded -digits 3]
  with_output_to_variable text $command
  puts $text
  if {![regexp {\n\s*([-0-9.]+)\s+data arrival time} $text -> arrival]} {
    error "answer_reach: no data arrival in the report to $to"
  }
  set edges [regexp -all -inline {\n\s*[-0-9.]+\s+([-0-9.]+)\s+clock pclk \(rise edge\)} $text]
  if {[llength $edges] < 4} {
    error "answer_reach: no capturing pclk edge in the report to $to"
  }
  set capture [lindex $edges 3]
  set clock_pin ""
  foreach line [split $text "\n"] {
    if {[string first " $to/CLK (" $line] >= 0} {
      set clock_pin [lindex $line 1]
    }
  }
  if {![string is double -strict $clock_pin]} {
    error "answer_reach: no clock pin line for $to"
  }
  set check [expr {$kind eq "max" ? "setup" : "hold"}]
  if {![regexp "\\n\\s*(\[-0-9.\]+)\\s+\[-0-9.\]+\\s+library $check time" $text -> value]} {
    error "answer_reach: no library $check time in the report to $to"
  }
  # the report gives the setup time as a negative step to the required time
  return [list $arrival [expr {$clock_pin - $capture}] [expr {$kind eq "max" ? -$value : $value}]]
}

lassign [figures max $answer $taken] a_taken l_taken setup_taken
# the earliest arrival at the view's second stage, with that flop's latency and setup time from its late report
lassign [figures min $mon1 $mon2] a_mon
lassign [figures max $mon1 $mon2] - l_mon setup_mon
set margin [expr {$pclk_period - ($a_taken + $setup_taken - $l_taken) + ($a_mon + $setup_mon - $l_mon)}]
puts [format "REACH %s A_taken %.3f setup %.3f L_taken %.3f A_mon %.3f setup %.3f L_mon %.3f M %.3f ns" \
  $corner $a_taken $setup_taken $l_taken $a_mon $setup_mon $l_mon $margin]
