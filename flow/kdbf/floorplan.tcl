source flow/common/open.tcl

# outline, macros, keep-out and pins, planned from the netlist
source $::env(FLOORPLAN_PLAN)
cut_rows -halo_width_x $::env(PART_HALO) -halo_width_y $::env(PART_HALO)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

# scan flops, before the fences take them and before the grid is built
source flow/common/scan_swap.tcl

# port strips under the lower partitions
source flow/kdbf/strips.tcl
set block [ord::get_db_block]
set core [$block getCoreArea]
set halo [ord::microns_to_dbu $::env(PART_HALO)]
set lower {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART)} {
    lappend lower [$inst getBBox]
  }
}
set lower [lrange [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $lower] 0 1]
set lower [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lower]
lassign $lower west east
fence_strip $block desc_strip [list [$core xMin] [$core yMin] [$west xMax] [expr {[$west yMin] - $halo}]] desc_*
fence_strip $block out_strip [list [$east xMin] [$core yMin] [$core xMax] [expr {[$east yMin] - $halo}]] out_*

source flow/kdbf/pdn.tcl
source flow/kdbf/analog.tcl

report_design_area
source flow/common/save.tcl
