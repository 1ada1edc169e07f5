source flow/common/open.tcl
source flow/kdbf/port_loads.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

# the routed port nets of the strips come out heavier than any estimate, so slew, load, setup
# and hold are repaired once more on extracted parasitics and the changed nets rerouted
source flow/common/extract.tcl
global_route -start_incremental
remove_fillers
repair_design
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
size_loaded_repeaters {u_part*/scan_in* u_part*/scan_en u_part*/scan_mode} $::env(LOADED_FANOUT) \
  $::env(LOADED_STRENGTH)
set route_nets [port_route_nets {u_part*/scan_en u_part*/scan_mode}]
set_dont_touch [get_nets $route_nets]
repair_timing -hold -hold_margin $::env(ROUTED_HOLD_MARGIN)
unset_dont_touch [get_nets $route_nets]
adopt_strip_cells $block
detailed_placement
filler_placement $::env(FILL_CELLS)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1

check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt
source flow/common/save.tcl
