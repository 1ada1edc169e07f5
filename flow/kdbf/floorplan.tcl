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

# the port registers stand at the spine's end of each strip, where the clock tree reaches them
# from the corridor; the rest of the strip carries the port wires and their repeaters
set reach [ord::microns_to_dbu $::env(STRIP_LENGTH)]
fence_strip $block desc_strip [list [expr {[$west xMax] - $reach}] [$core yMin] [$west xMax] \
  [expr {[$west yMin] - $halo}]] desc_*
fence_strip $block out_strip [list [$east xMin] [$core yMin] [expr {[$east xMin] + $reach}] \
  [expr {[$east yMin] - $halo}]] out_*

# the far stage of the beam distribution beside each partition's write-bus pins
set centre [expr {([$core xMin] + [$core xMax]) / 2}]
set width [ord::microns_to_dbu $::env(FAR_STAGE_WIDTH)]
set margin [ord::microns_to_dbu $::env(FAR_STAGE_MARGIN)]
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne $::env(PART)} {
    continue
  }
  set index [string index [$partition getName] end]
  set low {}
  set high {}
  foreach iterm [$partition getITerms] {
    if {[string match bw_* [[$iterm getMTerm] getName]]} {
      lappend low [[$iterm getBBox] yMin]
      lappend high [[$iterm getBBox] yMax]
    }
  }
  set box [$partition getBBox]
  if {[$box xMax] <= $centre} {
    set x0 [expr {[$box xMax] + $halo}]
    set x1 [expr {$x0 + $width}]
  } else {
    set x1 [expr {[$box xMin] - $halo}]
    set x0 [expr {$x1 - $width}]
  }
  set region [odb::dbRegion_create $block far_stage_$index]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 [expr {[tcl::mathfunc::min {*}$low] - $margin}] \
    $x1 [expr {[tcl::mathfunc::max {*}$high] + $margin}]
  set group [odb::dbGroup_create $region far_stage_$index]
  set count 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "u_dist.g_partition\[$index\].far_" $name] == 0 ||
        [string first "u_dist.g_partition\[$index\].u_far_gate." $name] == 0} {
      $group addInst $inst
      incr count
    }
  }
  puts "floorplan: far_stage_$index holds $count cells beside the write bus of [$partition getName]"
}

source flow/kdbf/pdn.tcl
source flow/kdbf/analog.tcl

report_design_area
source flow/common/save.tcl
