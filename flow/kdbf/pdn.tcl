# supplies: AVDD and AVSS reach the PHY's own pins and nothing else
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net AVDD -inst_pattern "^u_phy$" -pin_pattern {^AVDD$} -power
add_global_connection -net AVSS -inst_pattern "^u_phy$" -pin_pattern {^AVSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rows of the top: Metal1 rails under TopMetal1 straps. Metal5 straps across the rows left
# rails of the strips without a via stack (PDN-0179), so the rows are fed from TopMetal1 alone.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
  -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]

# die-wide TopMetal2 straps, fed at their west and east ends; the first starts above the
# PHY's analog band
add_pdn_stripe -grid top -layer TopMetal2 -width $::env(STRAP_TM2_WIDTH) -pitch $::env(STRAP_TM2_PITCH) \
  -spacing [expr {$::env(STRAP_TM2_PITCH) / 2 - $::env(STRAP_TM2_WIDTH)}] \
  -offset $::env(STRAP_TM2_START) -starts_with POWER -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# partitions and the PHY: their TopMetal1 supply pins under the TopMetal2 straps
define_pdn_grid -name blocks -macro -cells "^($::env(PART)|$::env(PHY))$" -grid_over_boundary
add_pdn_connect -grid blocks -layers {TopMetal1 TopMetal2}

pdngen
