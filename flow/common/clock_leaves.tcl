# Leaf buffers of the built tree drive at most CTS_CLUSTER_SIZE register clock pins over a cluster's wire,
# which a small buffer drives within the slew limit. The tree builder sizes them like its trunk, and a large
# leaf's input load and internal power are paid on every edge, so leaves are resized. A buffer that drives a
# clock gate keeps its size, since a slow edge into the gate delays its whole branch against the others, and so
# does a leaf that clocks a macro or a partition, whose load and hold depend on it.
set ::clock_leaves_resized [dict create]

proc size_clock_leaves {block prefix leaf_cell} {
  set master [[ord::get_db] findMaster $leaf_cell]
  if {$master eq "NULL"} {
    error "clock leaves: no cell $leaf_cell"
  }
  set resized 0
  set kept 0
  foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} {
      continue
    }
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf 1
    set macro 0
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[[$load getMaster] isBlock]} {
        set macro 1
      } elseif {![[$load getMaster] isSequential] || [string match *gcp* [[$load getMaster] getName]]} {
        set leaf 0
      }
    }
    if {!$leaf} {
      continue
    }
    if {$macro} {
      incr kept
      continue
    }
    if {[[$inst getMaster] getName] ne $leaf_cell} {
      dict set ::clock_leaves_resized [$inst getName] [[$inst getMaster] getName]
      $inst swapMaster $master
      incr resized
    }
  }
  puts "clock leaves: $resized resized to $leaf_cell, $kept beside macros kept"
}

# A leaf whose clock pins lie far apart, such as one that took spare flip-flops, can miss the clock slew limit
# with the small buffer. Once the clock is propagated, such leaves get their own size back.
proc restore_slow_leaves {block limit} {
  set restored 0
  dict for {name original} $::clock_leaves_resized {
    set inst [$block findInst $name]
    set net [get_nets -of_objects [get_pins $name/X]]
    set worst 0.0
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $limit} {
      $inst swapMaster [[ord::get_db] findMaster $original]
      dict unset ::clock_leaves_resized $name
      incr restored
    }
  }
  puts "clock leaves: $restored restored over $limit ns, [dict size $::clock_leaves_resized] stay resized"
}

# The latest core-clock sink of the whole die is capped, and the neighbours' offset counts from the mean, so the
# sinks' tail after the mean is what binds. Once the clock is propagated, each leaf whose latest clock pin comes more
# than the margin after the mean of the level's register clock pins is made faster: a resized leaf gets its own size
# back, any other leaf becomes the faster cell, and a leaf that already is gets its parent made faster. A faster cell
# loads its parent more, so this is repeated.
proc speed_late_leaves {block clock prefix margin faster_cell rounds} {
  set faster [[ord::get_db] findMaster $faster_cell]
  if {$faster eq "NULL"} {
    error "clock leaves: no cell $faster_cell"
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] is_memory]} {
        continue
      }
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {!$count} {
      error "clock leaves: no register clock pin with an arrival"
    }
    set mean [expr {$sum / $count}]
    set restored 0
    set upsized 0
    foreach inst [$block getInsts] {
      if {![string match $prefix* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      set leaf 1
      set latest -1e30
      foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$load getMaster] isBlock] || ![[$load getMaster] isSequential] || [string match *gcp* [[$load getMaster] getName]]} {
          set leaf 0
          break
        }
        set pin [get_pins -quiet [string map {[ \\[ ] \\]} [$load getName]]/[[$iterm getMTerm] getName]]
        if {$pin eq ""} {
          error "clock leaves: no timing pin for [$load getName] on [$inst getName]"
        }
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
      }
      if {!$leaf || $latest <= $mean + $margin} {
        continue
      }
      set name [$inst getName]
      if {[dict exists $::clock_leaves_resized $name]} {
        $inst swapMaster [[ord::get_db] findMaster [dict get $::clock_leaves_resized $name]]
        dict unset ::clock_leaves_resized $name
        incr restored
      } elseif {[[$inst getMaster] getName] ne $faster_cell} {
        $inst swapMaster $faster
        incr upsized
      } else {
        # already the faster cell: the buffer that drives it, which drives its neighbours too
        set parent NULL
        foreach iterm [[[$inst findITerm A] getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            set parent [$iterm getInst]
          }
        }
        if {$parent ne "NULL" && [string match $prefix* [$parent getName]] && \
            [[$parent getMaster] getName] ne $faster_cell} {
          $parent swapMaster $faster
          incr upsized
        }
      }
    }
    puts [format "clock leaves: round %d, mean arrival %.3f ns; %d late leaves given their size back, %d made %s" \
      $round $mean $restored $upsized $faster_cell]
    if {$restored + $upsized == 0} {
      break
    }
    estimate_parasitics -placement
  }
}
