source flow/common/open.tcl
source flow/kdbf/strips.tcl
source flow/kdbf/clock.tcl
source flow/common/spare_clocks.tcl
source flow/common/clock_leaves.tcl
set block [ord::get_db_block]

# word-clock capture flops on a two-level branch beside the PHY, one first-level buffer a lane,
# so that their clock comes before the PHY's outputs change
set capture [get_cells g_lane*capture_*]
set word_root [get_full_name [get_pins -of_objects [get_nets -of_objects \
  [get_pins -of_objects [lindex $capture 0] -filter is_register_clock]] -filter "direction == output"]]
set capture_nets {}
set first_level {}
foreach lane {0 1 2 3} {
  set nets [branch [get_cells "g_lane\\\[$lane\\\].u_lane_rx.capture_*"] $::env(CAPTURE_LEAF_FANOUT) \
    $::env(CAPTURE_BUFFER) wclk_capture$lane]
  lappend capture_nets {*}$nets
  lappend first_level [lindex $nets end]
}
set_cts_config -skip_nets $capture_nets

# core and word clock trees, the partitions' and the PHY's internal delays counted in
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf [lindex $::env(CTS_BUFFERS) end] \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) {*}$::env(CTS_TOOL_ARGS)
reroot $first_level $word_root
if {$::env(SPARE_CLOCK_LEAVES)} {
  attach_spare_clocks $block $::env(SPARE_CLOCK_PORT) $::env(SPARE_PREFIX) $::env(SPARE_CLOCK_PINS) \
    $::env(CTS_CLUSTER_SIZE)
}
repair_clock_nets
if {$::env(CLOCK_LEAF_BUFFER) ne ""} {
  size_clock_leaves $block clkbuf $::env(CLOCK_LEAF_BUFFER)
}
adopt_strip_cells $block
detailed_placement

# the spare flip-flops are held like the rest of their clusters once on their leaves
foreach inst [$block getInsts] {
  if {[string match $::env(SPARE_PREFIX)* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

# trunk from the north port down the spine: delay cells ahead of the tree's root bring the
# mean arrival at the top's flops to the middle of the window
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {$::env(CLOCK_LEAF_BUFFER) ne ""} {
  restore_slow_leaves $block $::env(CLOCK_LEAF_SLEW)
  estimate_parasitics -placement
}
speed_late_leaves $block clk clkbuf $::env(CLOCK_LATE_MARGIN) $::env(CLOCK_LATE_BUFFER) 3
estimate_parasitics -placement
trunk clk $::env(CLOCK_TARGET) $::env(TRUNK_CELLS) $::env(TRUNK_TRIM_CELLS)

# in test the word-clock flops take clk through the mux, behind the capture branch and the word
# tree; the mux's clk input is tapped where their mean arrival meets the core flops' target
set_case_analysis 1 [get_ports scan_mode]
tap u_wclk_mux.u_cell/A1 [all_registers -clock wclk] $::env(CLOCK_TARGET) $::env(TAP_BUFFER) wclk_test_tap
unset_case_analysis [get_ports scan_mode]

# the partitions' flops against the top's own, by the partition's mean sink as its final layout reports it
set part_mean [lindex [split [string trim [read [open $::env(PART_VIEWS)/clock_mean.txt]]]] 0]
align_partition_clocks clk $::env(PART) $::env(PART_CLOCK_OFFSET) $part_mean $::env(PART_CLOCK_CELLS) \
  $::env(PART_CLOCK_TRIMS)

# the PHY's own insertion is fixed, so at the fast corner its clock pin is the die's latest sink; it is taken up the
# tree to keep the spread from the earliest SRAM under its limit there
advance_clock_pin $::env(PHY_CLOCK_PIN) $::env(PHY_CLOCK_ADVANCE)
remove_unloaded_buffers
adopt_strip_cells $block
detailed_placement

# port delays count from the mean clock arrival once the tree stands, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# The scan inputs of the upper partitions lie close to their north ports, and their fastest arrival came out up to
# 0.035 ns ahead of the partition's mean clock, where the budget starts. Each such route gets a delay cell at the
# partition's pin, which the 4.0 ns budget has room for.
set padded 0
foreach pin [get_pins u_part*/scan_in*] {
  set name [get_full_name $pin]
  set port [$block findBTerm scan_in\[[regsub {.*\[([0-9]+)\]$} $name {\1}]\]]
  set from [$port getBBox]
  set to [[$block findITerm $name] getBBox]
  set distance [expr {(abs([$from xCenter] - [$to xCenter]) + abs([$from yCenter] - [$to yCenter])) / \
    double([$block getDbUnitsPerMicron])}]
  if {$distance < $::env(SCAN_PAD_REACH)} {
    set base scan_pad_[regsub -all {[^A-Za-z0-9]} $name _]
    insert_buffer -buffer_cell $::env(SCAN_PAD_CELL) -load_pins $pin -buffer_name $base -net_name $base
    incr padded
  }
}
puts "scan inputs: $padded partition pins within $::env(SCAN_PAD_REACH) um of their ports take a delay cell"
adopt_strip_cells $block
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source flow/kdbf/report.tcl
source flow/kdbf/clock_report.tcl
source flow/common/save.tcl
