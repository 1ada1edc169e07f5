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
