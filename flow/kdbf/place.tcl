source flow/common/open.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

source flow/common/scan_stitch.tcl

# the link pads go straight to the PHY, unbuffered
set_dont_touch [get_nets phy_rx_*]

# a synchronizer's first stage drives its second stage and its scan successor alone, so no repair buffers its
# output, where a hold buffer on the scan branch once loaded the lock synchronizer's first stage
set_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells *_sync.first*] -filter "direction == output"]]
buffer_ports
refence_strips $block

# the partitions take the core reset at a register each, up to 2,200 um from the synchronizer. On the reset net
# they end up at the far end of the repeater chain that placement and repair string through the top's own reset
# pins, so the net's driver is given two buffers ahead of placement, one for the partitions and one for the rest,
# which placement's own repair must keep
set reset_net [get_nets -of_objects [get_pins u_part0/rst_n]]
set reset_loads [get_pins -of_objects $reset_net -filter "direction == input"]
set partition_loads [get_pins u_part*/rst_n]
set partition_names [lmap pin $partition_loads {get_full_name $pin}]
set top_loads [lmap pin $reset_loads {if {[get_full_name $pin] in $partition_names} continue; set pin}]
foreach {name loads} [list partition_reset $partition_loads top_reset $top_loads] {
  set branch [insert_buffer -buffer_cell $::env(RESET_BRANCH_BUFFER) -load_pins $loads -buffer_name $name \
    -net_name $name]
  set_dont_touch $branch
  puts "reset: [get_full_name $branch] drives [llength $loads] reset pins"
}

# the scan enable reaches the partitions' pins ahead of the top's own tree of some 7,000 scan flops, through a
# buffer of its own at the port, so that the partitions' share of it does not wait on that tree
set enable_loads [get_pins u_part*/scan_en]
set branch [insert_buffer -buffer_cell $::env(PARTITION_ENABLE_BUFFER) -load_pins $enable_loads \
  -buffer_name partition_scan_en -net_name partition_scan_en]
set_dont_touch $branch
puts "scan enable: [get_full_name $branch] drives [llength $enable_loads] partition pins"

# timing-driven placement from the first one
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) -overflow $::env(PLACE_OVERFLOW) \
  -skip_initial_place
estimate_parasitics -placement

repair_design
repair_tie_fanout -separation 2 $::env(TIE_LOW)
repair_tie_fanout -separation 2 $::env(TIE_HIGH)
adopt_strip_cells $block
detailed_placement

repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# the long routes between the north test ports and the partitions get repeaters sized for their length
source flow/kdbf/port_repeaters.tcl
size_port_repeaters {u_part*/scan_in* u_part*/scan_en u_part*/scan_mode u_part*/scan_out*}
adopt_strip_cells $block
detailed_placement
optimize_mirroring
check_placement -verbose

source flow/kdbf/report.tcl
source flow/common/save.tcl
