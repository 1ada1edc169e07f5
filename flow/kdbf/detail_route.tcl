source flow/common/open.tcl

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

source flow/common/save.tcl
