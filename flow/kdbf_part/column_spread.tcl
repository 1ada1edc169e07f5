# lane column windows of 100 um at a step of 50 um, as the floorplan check reads them
proc column_windows {block column} {
  set dbu [$block getDbUnitsPerMicron]
  set size [expr {100 * $dbu}]
  set step [expr {50 * $dbu}]
  lassign $column x0 y0 x1 y1
  set windows {}
  for {set x $x0} {$x < $x1} {incr x $step} {
    set wx [expr {min($x, $x1 - $size)}]
    for {set y $y0} {$y < $y1} {incr y $step} {
      set wy [expr {min($y, $y1 - $size)}]
      lappend windows [list $wx $wy [expr {$wx + $size}] [expr {$wy + $size}]]
      if {$wy + $size >= $y1} {
        break
      }
    }
    if {$wx + $size >= $x1} {
      break
    }
  }
  return $windows
}

# density of one window in percent, and the standard cells that reach into it
proc window_density {block window} {
  lassign $window wx0 wy0 wx1 wy1
  set area 0.0
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} {
      continue
    }
    set box [$inst getBBox]
    set width [expr {min([$box xMax], $wx1) - max([$box xMin], $wx0)}]
    set height [expr {min([$box yMax], $wy1) - max([$box yMin], $wy0)}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area + double($width) * $height}]
      lappend cells $inst
    }
  }
  return [list [expr {100.0 * $area / (double($wx1 - $wx0) * ($wy1 - $wy0))}] $cells]
}

proc densest_window {block column} {
  set worst 0.0
  foreach window [column_windows $block $column] {
    set worst [expr {max($worst, [lindex [window_density $block $window] 0])}]
  }
  return $worst
}

proc restore_placement {kept} {
  foreach entry $kept {
    lassign $entry inst x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
  }
}

# each round pads the movable cells of every window over the limit, and within a point of the densest, and
# legalizes again. A round that leaves the densest window worse is undone, and the next one pads one site less
proc spread_column {block halo limit padding rounds} {
  set dbu [$block getDbUnitsPerMicron]
  set east 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set east [expr {max($east, [[$inst getBBox] xMax])}]
    }
  }
  set core [$block getCoreArea]
  set column [list [expr {$east + round($halo * $dbu)}] [$core yMin] [$core xMax] [$core yMax]]

  set movable [lmap inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
      continue
    }
    set inst
  }]
  set best [densest_window $block $column]
  set kept [lmap inst $movable {list $inst {*}[$inst getLocation] [$inst getOrient]}]
  puts [format "column spread: densest window %.2f%%" $best]

  for {set round 1} {$round <= $rounds} {incr round} {
    set crowded {}
    set threshold [expr {max($limit, $best - 1.0)}]
    foreach window [column_windows $block $column] {
      lassign [window_density $block $window] density cells
      if {$density > $threshold} {
        lappend crowded {*}[lmap inst $cells {
          if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} {
            continue
          }
          $inst getName
        }]
      }
    }
    if {![llength $crowded]} {
      break
    }
    set crowded [get_cells [lsort -unique $crowded]]
    set_placement_padding -instances $crowded -left $padding -right $padding
    detailed_placement
    set_placement_padding -instances $crowded -left 0 -right 0

    set worst [densest_window $block $column]
    puts [format "column spread: round %d padded %d cells, densest window %.2f%%" $round [llength $crowded] $worst]
    if {$worst < $best} {
      set best $worst
      set kept [lmap inst $movable {list $inst {*}[$inst getLocation] [$inst getOrient]}]
    } else {
      restore_placement $kept
      set padding [expr {max(1, $padding - 1)}]
    }
  }
  restore_placement $kept
  detailed_placement
  puts [format "column spread: kept densest window %.2f%%" [densest_window $block $column]]
}
