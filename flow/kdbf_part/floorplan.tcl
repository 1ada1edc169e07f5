source flow/common/open.tcl

# outline
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site $::env(SITE)
source flow/common/tracks.tcl

# macros, pins and lane column, planned from the netlist
source $::env(FLOORPLAN_PLAN)
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# scan flops, before the grid is built
source flow/common/scan_swap.tcl
source flow/common/capture_flops.tcl
source flow/common/channel_drivers.tcl

# write-bus port registers beside their pins: the placer drew them to the channel drivers at
# the west side of the lane column, where they crowded a lane's multiplier
set block [ord::get_db_block]
set core [$block getCoreArea]
set pin_ys {}
foreach bterm [$block getBTerms] {
  if {[string match bw_* [$bterm getName]]} {
    lappend pin_ys [[$bterm getBBox] yMin] [[$bterm getBBox] yMax]
  }
}
set margin [ord::microns_to_dbu $::env(PORT_FENCE_MARGIN)]
set region [odb::dbRegion_create $block write_bus]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {[$core xMax] - [ord::microns_to_dbu $::env(PORT_FENCE_WIDTH)]}] \
  [expr {[tcl::mathfunc::min {*}$pin_ys] - $margin}] [$core xMax] \
  [expr {[tcl::mathfunc::max {*}$pin_ys] + $margin}]
set group [odb::dbGroup_create $region write_bus]
foreach inst [$block getInsts] {
  if {[string match bw_* [$inst getName]]} {
    $group addInst $inst
  }
}
puts "floorplan: write_bus holds [llength [$group getInsts]] port registers"

source flow/kdbf_part/pdn.tcl

report_design_area
source flow/common/save.tcl
