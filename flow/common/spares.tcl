# Spare cells for metal-only fixes (doc/plan.rst, Spare cells). After the first global placement, clusters of the
# cells in SPARE_CELLS are placed beside the control logic named in SPARE_ANCHORS and then wherever a cell lies
# farther than SPARE_PLAN_REACH from every cluster. Each cluster holds its inputs at tie cells of its own, leaves its
# outputs open and is held in place from here on. The flip-flops' clock pins join the root net of the port
# SPARE_CLOCK_PORT, so that the tree builder gives them leaves, or with SPARE_CLOCK_LEAVES stay open until the tree
# stage puts each on a leaf nearby. The plan of the clusters goes to SPARE_PLAN.
source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(SPARE_PREFIX)
set plan_reach [expr {$::env(SPARE_PLAN_REACH) * $dbu}]

# the cells of a cluster, and the tie cells that hold its inputs: active-low resets high, every other input low
set cluster_cells $::env(SPARE_CELLS)
lassign [split $::env(TIE_LOW) /] tie_low_master tie_low_pin
lassign [split $::env(TIE_HIGH) /] tie_high_master tie_high_pin
set high_pins $::env(SPARE_HIGH_PINS)
set clock_pins $::env(SPARE_CLOCK_PINS)
set tie_fanout $::env(SPARE_TIE_FANOUT)
foreach name [concat $cluster_cells $tie_low_master $tie_high_master] {
  if {[$db findMaster $name] eq "NULL"} {
    error "spares: no master $name"
  }
}
set clock_term [$block findBTerm $::env(SPARE_CLOCK_PORT)]
if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
  error "spares: no net on the port $::env(SPARE_CLOCK_PORT)"
}
set clock_net [$clock_term getNet]

# the first global placement, legalized, so that the clusters are planned on cells that stand in rows. The legalizer
# takes a density cap for a blocked row (DPL-0038), so the caps that steer global placement stand aside until the end
if {$::env(SPARE_STRIPS)} {
  source flow/kdbf/strips.tcl
}
set caps {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    set box [$blockage getBBox]
    lappend caps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# every placed standard cell's centre
set xs {}
set ys {}
set movable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || ![$inst isPlaced]} {
    continue
  }
  if {[string match ${prefix}* [$inst getName]]} {
    error "spares: the database already holds [$inst getName]"
  }
  set box [$inst getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend movable [expr {[$inst getPlacementStatus] eq "PLACED" && ($::env(SPARE_STRIPS) || [$inst getGroup] eq "NULL")}]
}
set cells [llength $xs]

# and every signal port's pin, where placement will put the port's buffer; a port wired to a block's pins alone (the
# link pads to the PHY) gets none
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $net eq "NULL"} {
    continue
  }
  set standard 0
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set standard 1
      break
    }
  }
  if {!$standard} {
    continue
  }
  set box [$bterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  lappend movable 0
}
set ports [expr {[llength $xs] - $cells}]

# and points every 50 um along the middle of each box of SPARE_COVER (um), lengthwise, where the later repair strings
# its repeaters along long nets that the first placement leaves empty
foreach {x0 y0 x1 y1} $::env(SPARE_COVER) {
  if {$x1 - $x0 >= $y1 - $y0} {
    set y [expr {int(($y0 + $y1) / 2.0 * $dbu)}]
    for {set x [expr {$x0 * $dbu}]} {$x <= $x1 * $dbu} {set x [expr {$x + 50 * $dbu}]} {
      lappend xs [expr {int($x)}]
      lappend ys $y
      lappend movable 0
    }
  } else {
    set x [expr {int(($x0 + $x1) / 2.0 * $dbu)}]
    for {set y [expr {$y0 * $dbu}]} {$y <= $y1 * $dbu} {set y [expr {$y + 50 * $dbu}]} {
      lappend xs $x
      lappend ys [expr {int($y)}]
      lappend movable 0
    }
  }
}
set count [llength $xs]
puts "spares: $cells placed cells, $ports signal ports and [expr {$count - $cells - $ports}] points of long rows to reach"

# the nearest cluster's squared distance from each cell, kept up to date as clusters are added
set nearest [lrepeat $count 1e30]
set clusters {}
proc add_cluster {kind x y} {
  upvar xs xs ys ys nearest nearest clusters clusters count count
  set x [expr {int(round($x))}]
  set y [expr {int(round($y))}]
  lappend clusters [list $kind $x $y]
  for {set i 0} {$i < $count} {incr i} {
    set dx [expr {double([lindex $xs $i] - $x)}]
    set dy [expr {double([lindex $ys $i] - $y)}]
    set d [expr {$dx * $dx + $dy * $dy}]
    if {$d < [lindex $nearest $i]} {
      lset nearest $i $d
    }
  }
}

# the movable cell nearest a point, so that a cluster starts where rows hold cells that the legalizer can move aside:
# not in the rows of held capture registers, nor in a fence that the cluster may not join (the partition's port fences).
# Only cells within the plan's reach of the point (fx, fy) qualify, or within the given reach, and that point itself if
# none of them is movable
proc nearest_cell {x y fx fy {reach {}}} {
  upvar xs xs ys ys count count movable movable
  if {$reach eq ""} {
    upvar reach2 reach2
  } else {
    set reach2 $reach
  }
  set best 1e30
  set found -1
  for {set i 0} {$i < $count} {incr i} {
    if {![lindex $movable $i]} {
      continue
    }
    set px [lindex $xs $i]
    set py [lindex $ys $i]
    set ex [expr {double($px - $fx)}]
    set ey [expr {double($py - $fy)}]
    if {$ex * $ex + $ey * $ey > $reach2} {
      continue
    }
    set dx [expr {double($px - $x)}]
    set dy [expr {double($py - $y)}]
    set d [expr {$dx * $dx + $dy * $dy}]
    if {$d < $best} {
      set best $d
      set found $i
    }
  }
  if {$found < 0} {
    return [list $fx $fy]
  }
  return [list [lindex $xs $found] [lindex $ys $found]]
}

set reach2 [expr {double($plan_reach) * $plan_reach}]

# clusters beside the control logic: at the cell nearest the centre of each unit's cells
foreach unit $::env(SPARE_ANCHORS) {
  set x 0.0
  set y 0.0
  set n 0
  foreach inst [$block getInsts] {
    if {[string match "${unit}.*" [$inst getName]] && [$inst isPlaced]} {
      set box [$inst getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr n
    }
  }
  if {$n == 0} {
    error "spares: no placed cell of $unit"
  }
  set x [expr {$x / $n}]
  set y [expr {$y / $n}]
  # a unit that stands on both sides of a macro, as the corner-turn buffer's capture registers do, can have its
  # centre on the macro, with no movable cell within the reach: its cluster then goes to the nearest movable cell
  set place [nearest_cell $x $y $x $y]
  if {[lindex $place 0] == $x && [lindex $place 1] == $y} {
    set place [nearest_cell $x $y $x $y 1e30]
    puts "spares: the centre of $unit has no movable cell within the plan's reach; its cluster goes to the nearest"
  }
  add_cluster $unit {*}$place
}

# clusters for reach: while some cell lies beyond the plan's reach, a cluster goes to the cell nearest the centre of
# the uncovered cells within that reach of the farthest one, which it then covers
while {1} {
  set far -1
  set far_d $reach2
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $nearest $i] > $far_d} {
      set far_d [lindex $nearest $i]
      set far $i
    }
  }
  if {$far < 0} {
    break
  }
  set fx [lindex $xs $far]
  set fy [lindex $ys $far]
  set sx 0.0
  set sy 0.0
  set n 0
  for {set i 0} {$i < $count} {incr i} {
    if {[lindex $nearest $i] <= $reach2} {
      continue
    }
    set dx [expr {double([lindex $xs $i] - $fx)}]
    set dy [expr {double([lindex $ys $i] - $fy)}]
    if {$dx * $dx + $dy * $dy <= $reach2} {
      set sx [expr {$sx + [lindex $xs $i]}]
      set sy [expr {$sy + [lindex $ys $i]}]
      incr n
    }
  }
  add_cluster reach {*}[nearest_cell [expr {$sx / $n}] [expr {$sy / $n}] $fx $fy]
  if {[llength $clusters] > $::env(SPARE_MAX_CLUSTERS)} {
    error "spares: more than $::env(SPARE_MAX_CLUSTERS) clusters for a reach of $::env(SPARE_PLAN_REACH) um"
  }
}

# a reach cluster that shares a 100 um window with another adds its area to that window twice, so it is dropped
# where the others still hold every cell within the plan's reach and half its margin; the last ones placed go first
set window [expr {$::env(SPARE_WINDOW) * $dbu}]
set target2 [expr {double(($::env(SPARE_PLAN_REACH) + $::env(SPARE_REACH)) / 2.0 * $dbu) ** 2}]
if {$window > 0} {
  for {set k [expr {[llength $clusters] - 1}]} {$k >= 0} {incr k -1} {
    lassign [lindex $clusters $k] kind kx ky
    if {$kind ne "reach"} {
      continue
    }
    set others [lreplace $clusters $k $k]
    set shared 0
    foreach other $others {
      lassign $other - ox oy
      if {abs($ox - $kx) < $window && abs($oy - $ky) < $window} {
        set shared 1
      }
    }
    if {!$shared} {
      continue
    }
    set held 1
    for {set i 0} {$i < $count && $held} {incr i} {
      set px [lindex $xs $i]
      set py [lindex $ys $i]
      if {(double($px - $kx) ** 2 + double($py - $ky) ** 2) > $target2 * 4} {
        continue
      }
      set best 1e30
      foreach other $others {
        lassign $other - ox oy
        set best [expr {min($best, double($px - $ox) ** 2 + double($py - $oy) ** 2)}]
      }
      if {$best > $target2} {
        set held 0
      }
    }
    if {$held} {
      puts "spares: reach cluster at ([expr {$kx / $dbu}], [expr {$ky / $dbu}]) dropped, it shares a window"
      set clusters $others
    }
  }
}

# the clusters' cells in two rows around their start, tie cells last; the legalizer then takes each to the nearest
# free site
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spares {}
set ties {}
set flops {}
set plan [open $::env(SPARE_PLAN) w]
puts $plan "# cluster kind x_um y_um cells: the plan of the spare stage, written by flow/common/spares.tcl"
set index 0
foreach cluster $clusters {
  lassign $cluster kind cx cy
  set tag [format "%sc%02d" $prefix $index]
  set members {}
  set counts [dict create]
  foreach master_name $cluster_cells {
    set k [expr {[dict exists $counts $master_name] ? [dict get $counts $master_name] : 0}]
    dict set counts $master_name [expr {$k + 1}]
    set short [string map {sg13g2_ {}} $master_name]
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${tag}_${short}_$k]
    lappend members $inst
  }

  # inputs to hold, each tie cell taking at most SPARE_TIE_FANOUT of them
  set low_pins {}
  set high_list {}
  foreach inst $members {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$mterm getName]
      if {[[$inst getMaster] isSequential] && $pin in $clock_pins} {
        if {!$::env(SPARE_CLOCK_LEAVES)} {
          $iterm connect $clock_net
        }
        lappend flops $inst
      } elseif {$pin in $high_pins} {
        lappend high_list $iterm
      } else {
        lappend low_pins $iterm
      }
    }
  }
  set tie_insts {}
  foreach {kind_name master_name pin_name pins} [list lo $tie_low_master $tie_low_pin $low_pins \
      hi $tie_high_master $tie_high_pin $high_list] {
    for {set first 0} {$first < [llength $pins]} {incr first $tie_fanout} {
      set k [expr {$first / $tie_fanout}]
      set tie [odb::dbInst_create $block [$db findMaster $master_name] ${tag}_tie${kind_name}_$k]
      set net [odb::dbNet_create $block ${tag}_${kind_name}_net_$k]
      [$tie findITerm $pin_name] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      lappend tie_insts $tie
    }
  }

  # two rows around the start, cells side by side
  set all [concat $members $tie_insts]
  set row_width(0) 0
  set row_width(1) 0
  set i 0
  foreach inst $all {
    set r [expr {$i % 2}]
    incr row_width($r) [[$inst getMaster] getWidth]
    incr i
  }
  set row_x(0) [expr {$cx - $row_width(0) / 2}]
  set row_x(1) [expr {$cx - $row_width(1) / 2}]
  set i 0
  foreach inst $all {
    set r [expr {$i % 2}]
    $inst setLocation $row_x($r) [expr {$cy - $row_height + $r * $row_height}]
    $inst setPlacementStatus PLACED
    incr row_x($r) [[$inst getMaster] getWidth]
    incr i
  }
  lappend spares {*}$members
  lappend ties {*}$tie_insts
  puts $plan [format "%s %s %.2f %.2f %s" $tag $kind [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] \
    [lmap inst $all {$inst getName}]]
  incr index
}
close $plan
puts "spares: [llength $clusters] clusters, [llength $spares] spare cells, [llength $ties] tie cells, [llength $flops] flip-flops on [$clock_net getName]"

# registers keep the padding that placement gives them (partition), so that no cluster abuts a held register's side
if {$::env(REGISTER_PADDING) > 0} {
  set registers [lmap pair $::env(SCAN_TWINS) {lindex [split $pair :] 1}]
  set_placement_padding -masters $registers -left $::env(REGISTER_PADDING) -right $::env(REGISTER_PADDING)
}

# supply pins by the floorplan's global connections
global_connect

# cells in a fenced strip join it (top level), and all are legalized again
if {$::env(SPARE_STRIPS)} {
  adopt_strip_cells $block
}
detailed_placement

# held from here on: no later stage moves them, and no repair touches the gates, ties or tie nets. The flip-flops are
# held by the clock tree stage once their leaves stand, since the tree builder stops on a sink it may not touch
foreach inst [concat $spares $ties] {
  $inst setPlacementStatus FIRM
  if {$inst ni $flops} {
    $inst setDoNotTouch 1
  }
}

# how far the legalizer took each cluster's centre from its start
set out [open $::env(SPARE_PLAN) a]
set index 0
set worst 0.0
foreach cluster $clusters {
  lassign $cluster kind cx cy
  set tag [format "%sc%02d" $prefix $index]
  set sx 0.0
  set sy 0.0
  set n 0
  foreach inst [concat $spares $ties] {
    if {[string match ${tag}_* [$inst getName]]} {
      set box [$inst getBBox]
      set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
      set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
      incr n
    }
  }
  set shift [expr {hypot($sx / $n - $cx, $sy / $n - $cy) / $dbu}]
  set worst [expr {max($worst, $shift)}]
  puts $out [format "# %s legalized centre %.2f %.2f, %.2f um from its start" $tag [expr {$sx / $n / $dbu}] \
    [expr {$sy / $n / $dbu}] $shift]
  incr index
}
close $out
puts [format "spares: the legalizer moved a cluster's centre by %.2f um at most" $worst]
check_placement -verbose
foreach cap $caps {
  lassign $cap x0 y0 x1 y1 density
  [odb::dbBlockage_create $block $x0 $y0 $x1 $y1] setMaxDensity $density
}

source flow/common/save.tcl
