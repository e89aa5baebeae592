# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}

# global_connect skips dont_touch instances, so the clock gates are released here. From now on nothing
# removes them, and placement must be free to buffer scan_en to their test pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    unset_dont_touch [$inst getName]
  }
}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails, horizontal Metal5, vertical TopMetal1 as the block's pins. TopMetal2 stays free for the chip.
# The rails run parallel to Metal5, so they reach TopMetal1 by via stacks, and a Metal5 strap of the other
# net would block those stacks. Metal5 straps are therefore placed only over the SRAMs.
# Sizes and the drop estimate are derived in doc/floorplan.rst.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 46.4 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run upright on Metal4, so Metal5 straps cross them at half the core pitch
define_pdn_grid -name sram -macro -voltage_domains CORE -halo {10 10 10 10} \
  -cells {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing 12.375 -pitch 28.35 -offset 6.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
