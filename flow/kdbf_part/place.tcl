source flow/common/open.tcl

source flow/common/scan_stitch.tcl
buffer_ports -buffer_cell $::env(PORT_BUFFER)

# the tree and the hold repair add about a tenth of a register's area beside it after placement,
# so registers are padded to keep that room, and most of all in the output fifo and the lanes'
# accumulators, which the placer packs into clumps of registers
set registers [lmap pair $::env(SCAN_TWINS) {lindex [split $pair :] 1}]
set_placement_padding -masters $registers -left $::env(REGISTER_PADDING) -right $::env(REGISTER_PADDING)
set_placement_padding -instances [get_cells {u_fifo.* g_lane*.u_lane.accumulator_*}] \
  -left $::env(CLUMP_PADDING) -right $::env(CLUMP_PADDING)

# timing-driven placement from the first one
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -skip_initial_place

# the density cap on the lane column steers global placement alone; the legalizer would
# take its area for blocked rows (DPL-0038)
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# the scan enable reaches its 2,000 and more flops through a tree of its own
source flow/common/fanout_tree.tcl
set enable_buffer [get_cells -of_objects [get_pins -of_objects [get_nets $::env(SCAN_ENABLE)] -filter "direction == input"]]
set enable_net [get_nets -of_objects [get_pins -of_objects $enable_buffer -filter "direction == output"]]
fanout_tree $enable_net $::env(SCAN_TREE_BUFFER) 8 scan_enable_tree

estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_tie_fanout -separation 2 $::env(TIE_LOW)
repair_tie_fanout -separation 2 $::env(TIE_HIGH)

# neighbouring constant inputs share their tie cells, which gives the lane column back the room that the spare
# clusters take
source flow/common/share_ties.tcl
foreach tie [list $::env(TIE_LOW) $::env(TIE_HIGH)] {
  share_ties {*}[split $tie /] $::env(TIE_SHARE_FANOUT) $::env(TIE_SHARE_RADIUS)
}
detailed_placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/save.tcl
