source flow/common/open.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

source flow/common/scan_stitch.tcl

# the link pads go straight to the PHY, unbuffered
set_dont_touch [get_nets phy_rx_*]
buffer_ports
refence_strips $block

# the partitions take the core reset at a register each, up to 2,200 um from the synchronizer. On the reset net
# they end up at the far end of the repeater chain that placement and repair string through the top's own reset
# pins, so a buffer of their own is put in ahead of placement, which then sets it between them and the driver
# placement's own repair takes existing buffers out, so this one is kept from it
set reset_branch [insert_buffer -buffer_cell $::env(RESET_BRANCH_BUFFER) -load_pins [get_pins u_part*/rst_n] \
  -buffer_name partition_reset -net_name partition_reset]
set_dont_touch $reset_branch
puts "reset: [get_full_name $reset_branch] drives [llength [get_pins u_part*/rst_n]] partition reset pins"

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
