source flow/common/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports

# the parameter check's register and the net of its existing cone (the N check)
set register [$block findInst {u_dec.word_gates_ok$_DFF_P_}]
set check_net [[$register findITerm D] getNet]
set short_bits {}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend short_bits [$block findNet "u_dec.head_word\\\[$bit\\\]"]
}
foreach net [concat $check_net $short_bits] {
  if {$net eq "NULL"} {
    error "eco: a net of the start's parameter check is missing"
  }
}
set check_name [$check_net getName]

# worst slack through each touched net and into the register, at both corners
proc touched_slack {file nets} {
  set out [open $file w]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 \
        -to [get_pins {u_dec.word_gates_ok$_DFF_P_/D}]]
      puts $out [format "%-5s %s %7.3f  %-34s %s" $corner $side [get_property $path slack] \
        "u_dec.word_gates_ok/D" [get_full_name [get_property $path startpoint]]]
      foreach name $nets {
        set path [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 \
          -through [get_nets $name]]
        puts $out [format "%-5s %s %7.3f  %-34s %s" $corner $side [get_property $path slack] $name \
          [get_full_name [get_property $path endpoint]]]
      }
    }
  }
  close $out
}
set touched_names [list $check_name]
foreach net $short_bits {
  lappend touched_names [$net getName]
}
source flow/common/extract.tcl
touched_slack $reports/slack_before.txt $touched_names

# the new term !(head_word[9] & |head_word[8:0]), which is head_word[9:0] <= 512, mapped by hand onto the
# kit's cells: three nor3 and a nand3 tell whether bits 8:0 hold a one, a nand2 with bit 9 gives the term,
# and an and2 joins it to the N check ahead of the register's D pin
set cells [list \
  u_dec.pulse_short_nor0 sg13g2_nor3_1 \
    [list A u_dec.head_word\[0\] B u_dec.head_word\[1\] C u_dec.head_word\[2\] Y u_dec.pulse_short_zero0] \
  u_dec.pulse_short_nor1 sg13g2_nor3_1 \
    [list A u_dec.head_word\[3\] B u_dec.head_word\[4\] C u_dec.head_word\[5\] Y u_dec.pulse_short_zero1] \
  u_dec.pulse_short_nor2 sg13g2_nor3_1 \
    [list A u_dec.head_word\[6\] B u_dec.head_word\[7\] C u_dec.head_word\[8\] Y u_dec.pulse_short_zero2] \
  u_dec.pulse_short_nand3 sg13g2_nand3_1 \
    [list A u_dec.pulse_short_zero0 B u_dec.pulse_short_zero1 C u_dec.pulse_short_zero2 Y u_dec.pulse_short_any] \
  u_dec.pulse_short_nand2 sg13g2_nand2_1 \
    [list A u_dec.head_word\[9\] B u_dec.pulse_short_any Y u_dec.pulse_short_ok] \
  u_dec.pulse_short_and2 sg13g2_and2_1 \
    [list A $check_name B u_dec.pulse_short_ok X u_dec.word_gates_ok_next]]

# placed gates on a net, registers and fill aside
proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}
proc net_gates {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_register $inst] && [$inst isPlaced]} {
      lappend gates $inst
    }
  }
  return $gates
}

# each cell's place is sought beside these gates: the parity gates that already read head_word[9:0] for
# the term, and the N check's own last gate for the and2
proc anchor_gates {block name connections check_name} {
  set gates {}
  foreach {pin net_name} $connections {
    if {$pin in {X Y}} {
      continue
    }
    set net [$block findNet $net_name]
    if {$net_name eq $check_name} {
      return [list [[$net getFirstOutput] getInst]]
    }
    if {$net ne "NULL"} {
      set gates [concat $gates [net_gates $net]]
    }
  }
  return [lsort -unique $gates]
}
proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# free sites near the term: every fill cell within 40 um of the parity gates and the N check's gate, by row
set fill_masters $::env(FILL_CELLS)
set reach 40000
set area_gates [concat [[$check_net getFirstOutput] getInst]]
foreach net $short_bits {
  set area_gates [concat $area_gates [net_gates $net]]
}
set x_low 1e12
set y_low 1e12
set x_high -1e12
set y_high -1e12
foreach inst $area_gates {
  set box [$inst getBBox]
  set x_low [expr {min($x_low, [$box xMin] - $reach)}]
  set y_low [expr {min($y_low, [$box yMin] - $reach)}]
  set x_high [expr {max($x_high, [$box xMax] + $reach)}]
  set y_high [expr {max($y_high, [$box yMax] + $reach)}]
}
set fills [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $fill_masters} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $x_low || [$box xMax] > $x_high || [$box yMin] < $y_low || [$box yMax] > $y_high} {
    continue
  }
  dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set rows [dict create]
foreach row [$block getRows] {
  dict set rows [lindex [$row getOrigin] 1] $row
}

# free segments of each row: runs of abutting fill cells
set segments [dict create]
dict for {y entries} $fills {
  set run {}
  foreach entry [lsort -integer -index 0 $entries] {
    lassign $entry x0 x1
    if {[llength $run] && [lindex $run 1] == $x0} {
      lset run 1 $x1
    } else {
      if {[llength $run]} {
        dict lappend segments $y $run
      }
      set run [list $x0 $x1]
    }
  }
  dict lappend segments $y $run
}

# wires of the nets that stay: a slot under Metal2 or a via of Metal1 to Metal3 leaves its pins no way in
# but through a neighbour's wire, which the router then moves
set blocked [dict create]
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
set margin 500
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || $net eq $check_net || $net in $short_bits} {
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getBottomLayer] getName]
      if {$layer ni {Metal1 Metal2}} {
        continue
      }
    } elseif {[[$shape getTechLayer] getName] ne "Metal2"} {
      continue
    }
    if {[$shape xMax] < $x_low || [$shape xMin] > $x_high || [$shape yMax] < $y_low || [$shape yMin] > $y_high} {
      continue
    }
    dict for {y runs} $segments {
      set height [[[dict get $rows $y] getSite] getHeight]
      if {[$shape yMax] > $y && [$shape yMin] < $y + $height} {
        dict lappend blocked $y [list [expr {[$shape xMin] - $margin}] [expr {[$shape xMax] + $margin}]]
      }
    }
  }
}

# a cell takes the site-aligned slot nearest its anchor, counting the fill that it would leave over at
# five times its width, and only the fill cells under it are removed
proc take_slot {name width anchor} {
  upvar fills fills segments segments rows rows blocked blocked
  lassign $anchor ax ay
  set best {}
  dict for {y runs} $segments {
    set row [dict get $rows $y]
    set site [[$row getSite] getWidth]
    set height [[$row getSite] getHeight]
    set origin [lindex [$row getOrigin] 0]
    foreach run $runs {
      lassign $run x0 x1
      for {set x $x0} {$x + $width <= $x1} {incr x $site} {
        if {($x - $origin) % $site} {
          continue
        }
        set free 1
        if {[dict exists $blocked $y]} {
          foreach span [dict get $blocked $y] {
            if {[lindex $span 0] < $x + $width && [lindex $span 1] > $x} {
              set free 0
              break
            }
          }
        }
        if {!$free} {
          continue
        }
        set under {}
        set freed 0
        foreach entry [dict get $fills $y] {
          lassign $entry f0 f1
          if {$f0 < $x + $width && $f1 > $x} {
            lappend under $entry
            incr freed [expr {$f1 - $f0}]
          }
        }
        set distance [expr {abs($x + $width / 2.0 - $ax) + abs($y + $height / 2.0 - $ay)}]
        set cost [expr {$distance + 5.0 * ($freed - $width)}]
        if {![llength $best] || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $under]
        }
      }
    }
  }
  if {![llength $best]} {
    error "eco: no free slot of [expr {$width / 1000.0}] um for $name within reach"
  }
  lassign $best cost x y under

  # the slot leaves the free segments, and the fill under it leaves the lists
  set kept {}
  foreach run [dict get $segments $y] {
    lassign $run x0 x1
    if {$x0 <= $x && $x + $width <= $x1} {
      if {$x > $x0} {
        lappend kept [list $x0 $x]
      }
      if {$x + $width < $x1} {
        lappend kept [list [expr {$x + $width}] $x1]
      }
    } else {
      lappend kept $run
    }
  }
  dict set segments $y $kept
  set remaining {}
  foreach entry [dict get $fills $y] {
    if {$entry ni $under} {
      lappend remaining $entry
    }
  }
  dict set fills $y $remaining
  return [list $x $y $under]
}

# netlist change, placement and the fill that made room. Global routing follows every change from here
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(SIGNAL_LAYERS)
foreach {layer adjustment} $::env(ROUTE_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# supply pins join the grid's nets as special connections, as the grid's own do
proc supply {inst} {
  set block [$inst getBlock]
  foreach pin {VDD VSS} {
    set iterm [$inst findITerm $pin]
    $iterm connect [$block findNet $pin]
    $iterm setSpecial
  }
}

set added [open $reports/cells_added.txt w]
set removed [open $reports/cells_removed.txt w]
set gaps {}
[$register findITerm D] disconnect
foreach {name master_name connections} $cells {
  set master [$db findMaster $master_name]
  set anchor [centre [anchor_gates $block $name $connections $check_name]]
  lassign [take_slot $name [$master getWidth] $anchor] x y under
  foreach entry $under {
    lassign $entry f0 f1 fill
    puts $removed "[$fill getName] [[$fill getMaster] getName] [expr {$f0 / 1000.0}] [expr {$y / 1000.0}]"
    odb::dbInst_destroy $fill
    if {$f0 < $x} {
      lappend gaps [list $y $f0 $x]
    }
    if {$f1 > $x + [$master getWidth]} {
      lappend gaps [list $y [expr {$x + [$master getWidth]}] $f1]
    }
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [[dict get $rows $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin net_name} $connections {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $net_name]
      $net setSigType SIGNAL
    }
    [$inst findITerm $pin] connect $net
  }
  supply $inst
  puts $added "$name $master_name [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[dict get $rows $y] getOrient]"
}
[$register findITerm D] connect [$block findNet u_dec.word_gates_ok_next]

# the fill left over beside each new cell, widest cells first
set fill_widths {}
foreach master_name $fill_masters {
  set master [$db findMaster $master_name]
  lappend fill_widths [list [$master getWidth] $master]
}
set fill_widths [lsort -integer -decreasing -index 0 $fill_widths]
set count 0
foreach gap $gaps {
  lassign $gap y x0 x1
  set x $x0
  while {$x < $x1} {
    foreach entry $fill_widths {
      lassign $entry width master
      if {$x + $width <= $x1} {
        break
      }
    }
    set fill [odb::dbInst_create $block $master FILLER_ECO_$count]
    $fill setOrient [[dict get $rows $y] getOrient]
    $fill setLocation $x $y
    $fill setPlacementStatus PLACED
    supply $fill
    puts $added "FILLER_ECO_$count [$master getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [[dict get $rows $y] getOrient]"
    incr count
    incr x $width
  }
}
close $added
close $removed
check_placement -verbose

# the changed nets lose their wires and are routed again with the new ones
set changed [open $reports/nets_changed.txt w]
foreach net [concat $check_net $short_bits] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $changed "[$net getName] changed"
}
foreach {name master_name connections} $cells {
  foreach {pin net_name} $connections {
    if {$pin in {X Y}} {
      puts $changed "$net_name new"
    }
  }
}
close $changed
global_route -end_incremental

# the router moves sound wires to make way, so every other net is held for the route
set routed [concat $check_net $short_bits]
foreach {name master_name connections} $cells {
  foreach {pin net_name} $connections {
    lappend routed [$block findNet $net_name]
  }
}
set held {}
foreach net [$block getNets] {
  if {$net ni $routed && ![$net isSpecial] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/route_drc.rpt -verbose 1
foreach net $held {
  $net setDoNotTouch 0
}
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

# the touched paths on the new wires
source flow/common/extract.tcl
lappend touched_names u_dec.pulse_short_zero0 u_dec.pulse_short_zero1 u_dec.pulse_short_zero2 \
  u_dec.pulse_short_any u_dec.pulse_short_ok u_dec.word_gates_ok_next
touched_slack $reports/slack_after.txt $touched_names
source flow/common/save.tcl
