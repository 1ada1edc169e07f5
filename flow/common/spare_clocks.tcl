# spare flip-flops onto leaves of the built tree: each clock pin joins the nearest leaf of the port's
# tree, a net that drives registers and no buffer or clock gate, with room under the leaf fanout, so that
# no leaf is built for a spare alone. A leaf that clocks a macro is left as it is, since a later clock
# there takes from the hold of the macro's inputs. Where every leaf with room lies across a macro, whose wire goes
# round it (a spare in a pin channel once took a leaf 450 um away across two SRAMs, routed for 1,500 um, and broke
# the clock slew limit), the spare gets a leaf of its own beside it, fed from the nearest parent of a leaf on its
# side of the macros
proc crosses_macro {macros x0 y0 x1 y1} {
  foreach macro $macros {
    lassign $macro mx0 my0 mx1 my1
    if {min($x0, $x1) < $mx1 && max($x0, $x1) > $mx0 && min($y0, $y1) < $my1 && max($y0, $y1) > $my0} {
      return 1
    }
  }
  return 0
}

# neither L-shaped path between the points runs clear of the macros
proc blocked_path {macros x0 y0 x1 y1} {
  set first [expr {[crosses_macro $macros $x0 $y0 $x1 $y0] || [crosses_macro $macros $x1 $y0 $x1 $y1]}]
  set second [expr {[crosses_macro $macros $x0 $y0 $x0 $y1] || [crosses_macro $macros $x0 $y1 $x1 $y1]}]
  return [expr {$first && $second}]
}

proc attach_spare_clocks {block port prefix clock_pins fanout {buffer ""}} {
  set macros [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set kinds [dict create]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    set branches 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $kinds $master]} {
        set cells [get_lib_cells -quiet */$master]
        set kind other
        if {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]} {
          set kind buffer
        } elseif {[llength $cells] > 0 && [get_property [lindex $cells 0] is_clock_gate]} {
          set kind gate
        } elseif {[[$inst getMaster] isBlock]} {
          set kind macro
        } elseif {[[$inst getMaster] isSequential]} {
          set kind register
        }
        dict set kinds $master $kind
      }
      switch [dict get $kinds $master] {
        buffer {
          incr branches
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend queue [$output getNet]
            }
          }
        }
        gate -
        macro {
          incr branches
        }
        register {
          if {![string match $prefix* [$inst getName]]} {
            incr registers
          }
        }
      }
    }
    if {$registers > 0 && $branches == 0} {
      set driver [$net getFirstOutput]
      if {$driver ne "NULL"} {
        lassign [[$driver getInst] getLocation] x y
        lappend leaves [list $net $x $y]
      }
    }
  }

  set parents {}
  foreach leaf $leaves {
    set input [[[[lindex $leaf 0] getFirstOutput] getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [[$input getNet] getFirstOutput] ne "NULL"} {
      set net [$input getNet]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      dict set parents [$net getName] [list $net $x $y]
    }
  }

  set attached 0
  set own 0
  set farthest 0.0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]] || ![[$inst getMaster] isSequential]} {
      continue
    }
    lassign [$inst getLocation] fx fy
    set best ""
    set best_distance 1e30
    foreach leaf $leaves {
      lassign $leaf net x y
      set distance [expr {abs($x - $fx) + abs($y - $fy)}]
      if {$distance < $best_distance && [llength [$net getITerms]] - 1 < $fanout} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "spares: no leaf of $port with room for [$inst getName]"
    }
    set parent ""
    lassign [[[$best getFirstOutput] getInst] getLocation] x y
    if {$buffer ne "" && [blocked_path $macros $x $y $fx $fy]} {
      set parent_distance 1e30
      foreach entry [dict values $parents] {
        lassign $entry net px py
        set distance [expr {abs($px - $fx) + abs($py - $fy)}]
        if {$distance < $parent_distance && [llength [$net getITerms]] - 1 < $fanout
            && ![blocked_path $macros $px $py $fx $fy]} {
          set parent $net
          set parent_distance $distance
        }
      }
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        $iterm connect $best
        if {$parent ne ""} {
          set name [$inst getName]
          set pin [[$iterm getMTerm] getName]
          set base clkbuf_own_[string map {. _ / _ \[ _ \] _} $name]
          insert_buffer -buffer_cell $buffer -load_pins [get_pins $name/$pin] -buffer_name $base -net_name $base
          set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name/$pin]] -filter "direction == output"]
          set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
          set input [$leaf findITerm A]
          $input disconnect
          $input connect $parent
          $leaf setLocation $fx $fy
          set best_distance 0
          incr own
        }
      }
    }
    incr attached
    set farthest [expr {max($farthest, $best_distance / double([$block getDbUnitsPerMicron]))}]
  }
  puts "spares: $attached flip-flops on leaves of $port among [llength $leaves], the farthest [format %.1f $farthest] um away,\
    $own on leaves of their own"
}
