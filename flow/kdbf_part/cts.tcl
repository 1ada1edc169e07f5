source flow/common/open.tcl
source flow/common/spare_clocks.tcl
source flow/common/clock_leaves.tcl
source flow/common/capture_clocks.tcl

# clock tree, SRAM clock pins among the sinks
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_TOOL_ARGS)
if {$::env(SPARE_CLOCK_LEAVES)} {
  attach_spare_clocks [ord::get_db_block] $::env(SPARE_CLOCK_PORT) $::env(SPARE_PREFIX) $::env(SPARE_CLOCK_PINS) \
    $::env(CTS_CLUSTER_SIZE) $::env(SPARE_CLOCK_BUFFER)
}
repair_clock_nets
if {$::env(CLOCK_LEAF_BUFFER) ne ""} {
  size_clock_leaves [ord::get_db_block] clkbuf $::env(CLOCK_LEAF_BUFFER)
}
detailed_placement

# the spare flip-flops are held like the rest of their clusters once on their leaves
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# port delays count from the mean clock arrival once the tree stands, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

if {$::env(CLOCK_LEAF_BUFFER) ne ""} {
  restore_slow_leaves [ord::get_db_block] $::env(CLOCK_LEAF_SLEW)
  estimate_parasitics -placement
}

# the sinks' tail, then capture edges after the read edges, ahead of timing repair
speed_late_leaves [ord::get_db_block] clk clkbuf $::env(CLOCK_LATE_MARGIN) $::env(CLOCK_LATE_BUFFER) 3
estimate_parasitics -placement
delay_capture_gates $::env(CAPTURE_CLOCK_MARGINS) $::env(CAPTURE_CLOCK_BUFFER) $::env(CAPTURE_CLOCK_TRIMS) 8
detailed_placement
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
# the SRAMs' data and address inputs need 0.3 to 1.05 ns of hold
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# the lane column's densest windows come out several points over its mean, so the cells of each window over the
# limit are padded for one more legalization, which moves the excess into the windows around it
source flow/kdbf_part/column_spread.tcl
spread_column [ord::get_db_block] $::env(MACRO_HALO) $::env(COLUMN_SPREAD_LIMIT) $::env(COLUMN_SPREAD_PADDING) \
  $::env(COLUMN_SPREAD_ROUNDS)
check_placement -verbose

estimate_parasitics -placement
source flow/common/report.tcl
source flow/common/clock_report.tcl
source flow/common/save.tcl
