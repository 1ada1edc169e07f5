# spare flip-flops onto leaves of the built tree: each clock pin joins the nearest leaf of the port's
# tree that drives registers and has room under the leaf fanout, so that no leaf is built for a spare alone
proc attach_spare_clocks {block port prefix clock_pins fanout} {
  set buffers [dict create]
  set leaves {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![dict exists $buffers $master]} {
        set cells [get_lib_cells -quiet */$master]
        dict set buffers $master [expr {[llength $cells] > 0 && [get_property [lindex $cells 0] is_buffer]}]
      }
      if {[dict get $buffers $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && ![string match $prefix* [$inst getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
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
