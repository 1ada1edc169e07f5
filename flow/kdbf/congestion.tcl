source flow/common/open.tcl
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)

global_route -allow_congestion -congestion_report_file [file rootname $::env(REPORT)].rpt

# corridors beside the PHY, from the strips up past its keep-out
set block [ord::get_db_block]
set keepout [ord::microns_to_dbu $::env(PHY_KEEPOUT)]
set lower {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(PHY)} {
    set phy [$inst getBBox]
  } elseif {$master eq $::env(PART)} {
    lappend lower [$inst getBBox]
  }
}
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach box $lower {
  if {[$box yMin] >= [$phy yMax]} {
    continue
  }
  if {[$box xMax] <= [$phy xMin]} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } elseif {[$box xMin] >= [$phy xMax]} {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set corridors [dict create west [list $west_edge [$phy xMin]] east [list [$phy xMax] $east_edge]]
set top [expr {[$phy yMax] + $keepout}]
set band [ord::microns_to_dbu 20]

# vertical layers and their tracks in each corridor
set layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "VERTICAL" && [$layer getRoutingLevel] >= 2} {
    lappend layers $layer
  }
}
proc tracks {block layer x0 x1} {
  set count 0
  foreach x [[$block findTrackGrid $layer] getGridX] {
    if {$x > $x0 && $x < $x1} {
      incr count
    }
  }
  return $count
}

# nets whose guides on a vertical layer lie in a corridor, band by band
set usage [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    dict for {side span} $corridors {
      lassign $span x0 x1
      if {[$box xMax] <= $x0 || [$box xMin] >= $x1} {
        continue
      }
      for {set y 0} {$y < $top} {incr y $band} {
        if {[$box yMin] < $y + $band && [$box yMax] > $y && [lsearch $seen "$side $layer $y"] < 0} {
          lappend seen "$side $layer $y"
          dict incr usage "$side $layer $y"
        }
      }
    }
  }
}

set out [open $::env(REPORT) w]
dict for {side span} $corridors {
  lassign $span x0 x1
  puts $out [format "%s corridor, x %.2f to %.2f um: nets on each vertical layer over its tracks" \
    $side [ord::dbu_to_microns $x0] [ord::dbu_to_microns $x1]]
  set header [format "%-12s" "y (um)"]
  foreach layer $layers {
    append header [format " %14s" [$layer getName]]
  }
  puts $out $header
  for {set y [expr {$top / $band * $band}]} {$y >= 0} {incr y -$band} {
    set line [format "%5.0f-%-6.0f" [ord::dbu_to_microns $y] [ord::dbu_to_microns [expr {$y + $band}]]]
    foreach layer $layers {
      set key "$side [$layer getName] $y"
      set used [expr {[dict exists $usage $key] ? [dict get $usage $key] : 0}]
      append line [format " %6d / %-5d" $used [tracks $block $layer $x0 $x1]]
    }
    puts $out $line
  }
  puts $out ""
}
close $out
