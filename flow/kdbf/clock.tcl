proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc place_of {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $pin]
}

proc driver_input {pin} {
  set net [get_nets -of_objects $pin]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  return [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
}

# a two-level branch of buffers to the clock pins of the flops given, leaves sorted west to
# east; returns the branch's nets, which the tree builder must leave as they are
proc branch {flops fanout cell name} {
  set sinks {}
  foreach flop $flops {
    lappend sinks [place_of [get_pins -of_objects $flop -filter "is_register_clock"]]
  }
  set sinks [lsort -real -index 0 $sinks]
  set leaves {}
  set nets {}
  for {set first 0} {$first < [llength $sinks]} {incr first $fanout} {
    set group [lrange $sinks $first [expr {$first + $fanout - 1}]]
    set pins [lmap sink $group {lindex $sink 2}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location [centre $group] \
      -buffer_name ${name}_leaf -net_name ${name}_leaf
    lappend nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    lappend leaves [place_of [driver_input [lindex $pins 0]]]
  }
  set pins [lmap leaf $leaves {lindex $leaf 2}]
  insert_buffer -buffer_cell $cell -load_pins $pins -location [centre $leaves] \
    -buffer_name $name -net_name $name
  lappend nets [get_full_name [get_nets -of_objects [lindex $pins 0]]]
  puts "clock: $name drives [llength $sinks] flops through [llength $leaves] leaf buffers"
  return $nets
}

# the tree builder balances the first buffers of a branch against the rest of their clock;
# moving them onto the net of the clock's root takes the branch back to its own two levels
proc reroot {first_level root_pin} {
  set block [ord::get_db_block]
  set root [$block findNet [get_full_name [get_nets -of_objects [get_pins $root_pin]]]]
  foreach name $first_level {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {[$input getNet] ne $root} {
          $input disconnect
          $input connect $root
        }
      }
    }
  }
}

# mean arrival at the top's own flops of the clock at the port, without derates
proc mean_arrival {port} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set other {}
  foreach clock [all_clocks] {
    if {[get_full_name $clock] ne $port} {
      foreach cell [all_registers -clock $clock] {
        dict set other [get_full_name $cell] 1
      }
    }
  }
  set sum 0.0
  set count 0
  foreach cell [all_registers -clock $port] {
    if {![dict exists $other [get_full_name $cell]] && [string match sg13g2_* [get_property $cell ref_name]]} {
      set pin [get_pins -of_objects $cell -filter is_register_clock]
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

# the cell that the port drives, taken out again: its loads go back onto the port's net
proc unbuffer_port {port} {
  set block [ord::get_db_block]
  set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $port]]]]
  set cell [[lindex [$port_net getITerms] 0] getInst]
  set out_net [[$cell findITerm X] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $port_net
    }
  }
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
}

# delay cells between the port and the tree's root, each kind added at the port while one more
# still fits under the target, coarse first; the first cell of a finer kind can overshoot, so it
# stays only where it brings the mean nearer the target; then spread evenly from the port toward
# the root, and the last one trimmed
proc trunk {port target kinds trims} {
  set block [ord::get_db_block]
  set start [mean_arrival $port]
  set cells {}
  foreach kind $kinds {
    set step 0.0
    while {[set mean [mean_arrival $port]] + $step < $target} {
      insert_buffer -buffer_cell $kind -net [get_nets -of_objects [get_ports $port]] \
        -buffer_name ${port}_trunk -net_name ${port}_trunk
      set load [lindex [get_pins -of_objects [get_nets -of_objects [get_ports $port]] -filter "direction == input"] 0]
      set after [mean_arrival $port]
      if {abs($after - $target) > abs($mean - $target)} {
        unbuffer_port $port
        break
      }
      lappend cells [$block findInst [get_full_name [get_cells -of_objects $load]]]
      set step [expr {$after - $mean}]
    }
  }

  set loads {}
  foreach iterm [[[[lindex $cells 0] findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y]
    }
  }
  lassign [centre $loads] x_root y_root
  set pin [[$block findBTerm $port] getBBox]
  set count [llength $cells]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 1.0) / ($count + 1)}]
    [lindex $cells $index] setLocation [expr {int($x_root + $share * ([$pin xCenter] - $x_root))}] \
      [expr {int($y_root + $share * ([$pin yCenter] - $y_root))}]
  }

  # the last two cells take whichever pair of the trim cells brings the mean nearest the target, since one more
  # cell of the trunk moves it by 0.1 to 0.25 ns and one trimmed cell alone still left 0.04 ns. They are chosen with
  # the cells in place, whose wires along the spine add up to 0.09 ns
  set last [lrange $cells end-1 end]
  set best [lmap cell $last {[$cell getMaster] getName}]
  set best_gap [expr {abs([mean_arrival $port] - $target)}]
  foreach first $trims {
    foreach second $trims {
      foreach cell $last kind [list $first $second] {
        $cell swapMaster [[ord::get_db] findMaster $kind]
      }
      set gap [expr {abs([mean_arrival $port] - $target)}]
      if {$gap < $best_gap} {
        set best [list $first $second]
        set best_gap $gap
      }
    }
  }
  foreach cell $last kind $best {
    $cell swapMaster [[ord::get_db] findMaster $kind]
  }

  puts [format "clock: %d trunk cells take the mean arrival from %.3f to %.3f ns" $count $start [mean_arrival $port]]
}

proc mean_of {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# the output pin of an ungated core-clock cell whose arrival comes nearest the one wanted,
# the nearer cell of two alike
proc nearest_tap {want x y} {
  set block [ord::get_db_block]
  set best_cost ""
  foreach candidate [get_cells -quiet {clkbuf_*_clk clk_trunk*}] {
    set output [get_pins -of_objects $candidate -filter "direction == output"]
    lassign [[$block findInst [get_full_name $candidate]] getLocation] tap_x tap_y
    set distance [ord::dbu_to_microns [expr {abs($tap_x - $x) + abs($tap_y - $y)}]]
    set cost [expr {abs([get_property $output arrival_max_rise] - $want) + 0.0001 * $distance}]
    if {$best_cost eq "" || $cost < $best_cost} {
      set best [list $output $tap_x $tap_y]
      set best_cost $cost
    }
  }
  return $best
}

# tree buffers left with no load, once the capture branch was rerooted or a pin moved onto a
# tap, go with their nets, since an unloaded driver has no parasitics to time; a parent that
# drove only such buffers goes in the next round
proc remove_unloaded_buffers {} {
  set block [ord::get_db_block]
  set removed 1
  while {$removed > 0} {
    set removed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]]} {
        continue
      }
      set net [[$inst findITerm X] getNet]
      if {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
          continue
        }
        set loaded 0
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set loaded 1
            break
          }
        }
        if {$loaded} {
          continue
        }
      }
      puts "clock: [$inst getName] drives no load and is removed"
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
    }
  }
}

# feeds a clock input pin through a buffer of its own, which stands at a tap of the core clock
# and drives the wire to the pin; the tap is chosen again from the mean arrival measured at the
# flops behind the pin until it lies within 50 ps of the target
proc tap {pin_name flops target cell name} {
  set block [ord::get_db_block]
  set pins [lmap flop $flops {get_pins -of_objects $flop -filter is_register_clock}]
  set before [mean_of $pins]
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  lassign [$inst getLocation] x y

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_buffer]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  set iterm [$inst findITerm $term_name]
  $iterm disconnect
  $iterm connect $net

  set want [expr {[get_property [get_pins $pin_name] arrival_max_rise] - ($before - $target)}]
  for {set round 0} {$round < 4} {incr round} {
    lassign [nearest_tap $want $x $y] output tap_x tap_y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      $input disconnect
    }
    $input connect [$block findNet [get_full_name [get_nets -of_objects $output]]]
    $buffer setLocation $tap_x $tap_y
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set error [expr {[mean_of $pins] - $target}]
    if {abs($error) < 0.05} {
      break
    }
    set want [expr {[get_property $output arrival_max_rise] - $error}]
  }
  puts [format "clock: %s taps %s, mean arrival behind it %.3f ns, was %.3f" $pin_name \
    [get_full_name $output] [mean_of $pins] $before]
}

# The partitions' clock pins behind delay cells until their flops' mean arrival, a pin's arrival plus the partition's
# own mean, stands the offset from the top's own flops' mean. Every partition takes the same cells, so that no copy
# comes later than the others: coarse cells first, and a cell stays only where it brings the copies' average nearer;
# then the pins' own drivers are sized to the nearest.
# Arrivals are without derates, as mean_arrival leaves them
proc partition_average {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc align_partition_clocks {port master offset part_mean kinds trims} {
  set block [ord::get_db_block]
  set want [expr {[mean_arrival $port] + $offset - $part_mean}]
  set pins [lmap part [get_cells -filter "ref_name == $master"] {string cat [get_full_name $part] / $port}]
  set before [partition_average $pins]
  set added {}
  foreach kind $kinds {
    while {[set average [partition_average $pins]] < $want} {
      set step [llength $added]
      foreach pin $pins {
        set base [string map {/ _} $pin]_align$step
        insert_buffer -buffer_cell $kind -load_pins [get_pins $pin] -buffer_name $base -net_name $base
      }
      estimate_parasitics -placement
      if {abs([partition_average $pins] - $want) > abs($average - $want)} {
        foreach pin $pins {
          set iterm [$block findITerm $pin]
          set inner [$iterm getNet]
          set cell [driver_of $inner]
          set outer [[$cell findITerm A] getNet]
          $iterm disconnect
          $iterm connect $outer
          odb::dbInst_destroy $cell
          odb::dbNet_destroy $inner
        }
        estimate_parasitics -placement
        break
      }
      lappend added $kind
    }
  }

  # the buffers that drive the pins alone then take whichever size brings the average nearest, since one more cell
  # moves it by 0.06 ns or more
  set drivers {}
  foreach pin $pins {
    set net [[$block findITerm $pin] getNet]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 1} {
      lappend drivers [driver_of $net]
    }
  }
  set best ""
  if {[llength $drivers] == [llength $pins]} {
    set best_gap [expr {abs([partition_average $pins] - $want)}]
    set originals [lmap driver $drivers {[$driver getMaster] getName}]
    foreach kind $trims {
      foreach driver $drivers {
        $driver swapMaster [[ord::get_db] findMaster $kind]
      }
      estimate_parasitics -placement
      set gap [expr {abs([partition_average $pins] - $want)}]
      if {$gap < $best_gap} {
        set best $kind
        set best_gap $gap
      }
    }
    foreach driver $drivers original $originals {
      $driver swapMaster [[ord::get_db] findMaster [expr {$best eq "" ? $original : $best}]]
    }
    estimate_parasitics -placement
  }
  puts [format "clock: partition clock pins behind %s, drivers %s, %.3f ns to %.3f ns on average, %.3f wanted" \
    [expr {[llength $added] ? [join $added {, }] : "no cell"}] [expr {$best eq "" ? "as built" : $best}] $before \
    [partition_average $pins] $want]
}

# A macro's clock pin taken up the tree, one buffer a level: its leaf buffer moves, where the leaf drives that pin
# alone, or else the pin joins the leaf's own input net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc advance_clock_pin {pin_name levels} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin_name]
  for {set level 0} {$level < $levels} {incr level} {
    set net [$iterm getNet]
    set leaf [driver_of $net]
    if {$leaf eq "NULL"} {
      error "clock: $pin_name has no driver at level $level"
    }
    set loads 0
    foreach candidate [$net getITerms] {
      if {[$candidate isInputSignal]} {
        incr loads
      }
    }
    set input [$leaf findITerm A]
    if {$loads == 1} {
      set parent [driver_of [$input getNet]]
      if {$parent eq "NULL"} {
        error "clock: no buffer above [$leaf getName] at level $level"
      }
      set target [[$parent findITerm A] getNet]
      $input disconnect
      $input connect $target
    } else {
      set target [$input getNet]
      $iterm disconnect
      $iterm connect $target
    }
  }
  estimate_parasitics -placement
  puts [format "clock: %s taken %d buffers up the tree, %.3f ns" $pin_name $levels \
    [get_property [get_pins $pin_name] arrival_max_rise]]
}
