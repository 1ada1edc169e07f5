# the ECO's route, in a session of its own: the design keeps only the changed and new nets, and every other net's
# wires near them stand as obstructions, so the router can neither move nor cross them
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_PATCHED_DEF)
set block [ord::get_db_block]

set routed {}
set list [open $::env(ECO_NETS)]
while {[gets $list line] >= 0} {
  lassign $line name kind
  if {$kind eq "removed"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "FAIL eco route: no net $name in the patched layout"
    exit 1
  }
  lappend routed $net
}
close $list

# the region: every pin of the routed nets, and a margin
set margin [expr {int($::env(ECO_MARGIN) * [$block getDbUnitsPerMicron])}]
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach net $routed {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x_low [expr {min($x_low, [$box xMin] - $margin)}]
    set y_low [expr {min($y_low, [$box yMin] - $margin)}]
    set x_high [expr {max($x_high, [$box xMax] + $margin)}]
    set y_high [expr {max($y_high, [$box yMax] + $margin)}]
  }
}
puts [format "eco route: region %.2f %.2f %.2f %.2f um" [expr {$x_low / 1000.0}] [expr {$y_low / 1000.0}] \
  [expr {$x_high / 1000.0}] [expr {$y_high / 1000.0}]]

# boxes of a wire shape: a via's come from its own boxes about its origin
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set bbox [$via getBBox]
  set x [expr {[$shape xMin] - [$bbox xMin]}]
  set y [expr {[$shape yMin] - [$bbox yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    lappend boxes [list [$box getTechLayer] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set obstructions 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || $net in $routed} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape xMax] < $x_low || [$shape xMin] > $x_high || [$shape yMax] < $y_low || [$shape yMin] > $y_high} {
        continue
      }
      foreach box [shape_boxes $shape] {
        lassign $box layer x0 y0 x1 y1
        odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1
        incr obstructions
      }
    }
  }
  odb::dbNet_destroy $net
  incr held
}
puts "eco route: $held nets held as $obstructions obstructions, [llength $routed] nets to route"

set_routing_layers -signal $::env(ECO_ROUTING_LAYERS)
lassign [split $::env(ECO_ROUTING_LAYERS) -] bottom top
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  if {$layer in [list $bottom $top]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
write_def $::env(ECO_ROUTED_DEF)
