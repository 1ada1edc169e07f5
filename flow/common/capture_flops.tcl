# each macro output drives one capture flop, which is fixed in the rows next to its pin so
# that the slow read reaches it over a short wire; flops go to the nearest row where the
# pin's x is free, up to CAPTURE_ROWS rows from the macro
set block [ord::get_db_block]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

proc capture_flop {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set placed 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set box [$macro getBBox]
  set pins_low [expr {[$macro getOrient] eq "R0"}]

  # rows on the pin side, nearest first
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMax] <= [$box xMin] || [$row_box xMin] >= [$box xMax]} {
      continue
    }
    if {$pins_low && [$row_box yMax] <= [$box yMin]} {
      lappend rows [list [expr {[$box yMin] - [$row_box yMax]}] $row]
    } elseif {!$pins_low && [$row_box yMin] >= [$box yMax]} {
      lappend rows [list [expr {[$row_box yMin] - [$box yMax]}] $row]
    }
  }
  set rows [lrange [lsort -integer -index 0 $rows] 0 [expr {$::env(CAPTURE_ROWS) - 1}]]

  set flops {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set flop [capture_flop [$iterm getNet]]
    if {$flop ne "NULL"} {
      lappend flops [list [[$iterm getBBox] xCenter] $flop]
    }
  }

  set free {}
  foreach entry $rows {
    lappend free [[[lindex $entry 1] getBBox] xMin]
  }
  foreach entry [lsort -integer -index 0 $flops] {
    lassign $entry pin_x flop
    set width [[$flop getMaster] getWidth]
    set wanted [expr {$pin_x - $width / 2}]
    set best -1
    for {set index 0} {$index < [llength $rows]} {incr index} {
      set row_box [[lindex $rows $index 1] getBBox]
      set x [expr {max($wanted, [lindex $free $index])}]
      set x [expr {[$row_box xMin] + (($x - [$row_box xMin] + $site_width - 1) / $site_width) * $site_width}]
      if {$x + $width > [$row_box xMax]} {
        continue
      }
      if {$best < 0 || abs($x - $wanted) < $best_shift} {
        set best $index
        set best_shift [expr {abs($x - $wanted)}]
        set best_x $x
      }
    }
    if {$best < 0} {
      error "capture: no room for [$flop getName] beside [$macro getName]"
    }
    set row [lindex $rows $best 1]
    $flop setOrient [$row getOrient]
    $flop setLocation $best_x [[$row getBBox] yMin]
    $flop setPlacementStatus FIRM
    lset free $best [expr {$best_x + $width}]
    incr placed
  }
}
puts "capture: $placed flops placed at their macro pins"
