source flow/common/open.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

source flow/common/scan_stitch.tcl

# the link pads go straight to the PHY, unbuffered
set_dont_touch [get_nets phy_rx_*]
buffer_ports
refence_strips $block

# timing-driven placement from the first one
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -skip_initial_place
estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2 $::env(TIE_LOW)
repair_tie_fanout -separation 2 $::env(TIE_HIGH)
adopt_strip_cells $block
detailed_placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
adopt_strip_cells $block
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/kdbf/report.tcl
source flow/common/save.tcl
