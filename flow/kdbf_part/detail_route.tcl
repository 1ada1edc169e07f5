source flow/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

source flow/common/report.tcl
source flow/common/save.tcl
