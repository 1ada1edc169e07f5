# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cells: Metal1 rails under TopMetal1 straps, which are the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::env(RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) \
  -pitch $::env(STRAP_TM1_PITCH) -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supplies run upright on Metal4 and horizontal Metal5 straps cross them.
# The straps stay over the macros, because across the cells they cut the rails' via
# stacks to TopMetal1 (PDN-0179). A pitch of 30.24 um also crosses the short VDDARRAY!
# pins of the 64x64 macro.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $::env(STRAP_M5_WIDTH) \
  -spacing [expr {$::env(STRAP_M5_PITCH) / 8 - $::env(STRAP_M5_WIDTH)}] \
  -pitch $::env(STRAP_M5_PITCH) -offset 0 -starts_with POWER
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
