source flow/common/open.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

# capacity held back on the crowded lower layers, which speeds the detailed route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# repairs on the routed estimate
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
adopt_strip_cells $block
detailed_placement
global_route -end_incremental

repair_antennas $::env(ANTENNA_DIODE) -ratio_margin $::env(ANTENNA_MARGIN)
adopt_strip_cells $block
detailed_placement
check_placement -verbose

# fill before detailed routing, which then routes around it
filler_placement $::env(FILL_CELLS)

estimate_parasitics -global_routing
source flow/kdbf/report.tcl
source flow/common/save.tcl
