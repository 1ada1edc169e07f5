source flow/common/open.tcl
source flow/kdbf/port_loads.tcl
source flow/kdbf/strips.tcl
set block [ord::get_db_block]

# a diode beside every signal input of the partitions: their abstracts reach the gates inside on
# Metal5, and a long Metal4 wire of the top to such a pin broke the sign-off's antenna rule while
# the router's own check passed it
set diode [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PART)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin_name [[$iterm getMTerm] getName]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal] || $pin_name eq "clk"} {
      continue
    }
    set cell [odb::dbInst_create $block $diode partition_diode_[incr diodes]]
    [$cell findITerm A] connect $net
    set pin [$iterm getBBox]
    $cell setLocation [$pin xCenter] [$pin yCenter]
    $cell setPlacementStatus PLACED
  }
}
global_connect
adopt_strip_cells $block
detailed_placement
puts "antenna: $diodes diodes beside the partitions' inputs"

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
repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN)
size_loaded_repeaters {u_part*/scan_in* u_part*/scan_en u_part*/scan_mode} $::env(LOADED_FANOUT) \
  $::env(LOADED_STRENGTH)
set route_nets [port_route_nets {u_part*/scan_en u_part*/scan_mode}]
set_dont_touch [get_nets $route_nets]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
unset_dont_touch [get_nets $route_nets]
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
