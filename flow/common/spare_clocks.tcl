# spare flip-flops onto leaves of the built tree: each clock pin joins the nearest leaf of the port's
# tree, a net that drives registers and no buffer or clock gate, with room under the leaf fanout, so that
# no leaf is built for a spare alone. A leaf that clocks a macro is left as it is, since a later clock
# there takes from the hold of the macro's inputs
proc attach_spare_clocks {block port prefix clock_pins fanout} {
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

  set attached 0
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
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in $clock_pins} {
        $iterm connect $best
      }
    }
    incr attached
    set farthest [expr {max($farthest, $best_distance / double([$block getDbUnitsPerMicron]))}]
  }
  puts "spares: $attached flip-flops on leaves of $port among [llength $leaves], the farthest [format %.1f $farthest] um away"
}
