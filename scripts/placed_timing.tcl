# placed timing in the functional mode at the slow corner, from the placement estimate of the wires
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist} {
  read_liberty $sram_lib/${sram}_slow_1p08V_125C.lib
}
read_db $::env(TPP_ODB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max
report_tns
report_worst_slack -min

# worst endpoint of each unit
set out $::env(TPP_OUT)
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end > $out/endpoints.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {fanout cap slew} > $out/paths.txt
