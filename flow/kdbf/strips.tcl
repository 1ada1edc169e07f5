# the south strips hold only the registers at the descriptor and output ports, fenced
# so that no spine logic spreads into them

# registers up to three cells from the ports that match, with the logic between
proc port_cells {block pattern} {
  set cells {}
  foreach direction {INPUT OUTPUT} {
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq $direction} {
        lappend nets [$bterm getNet]
      }
    }
    for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
      set next {}
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          set toward_port [expr {$direction eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
          if {!$toward_port || [$master isBlock] || [dict exists $cells [$inst getName]]} {
            continue
          }
          dict set cells [$inst getName] $inst
          if {[$master isSequential]} {
            continue
          }
          foreach other [$inst getITerms] {
            set other_net [$other getNet]
            if {$other_net eq "NULL" || [$other_net getSigType] ne "SIGNAL"} {
              continue
            }
            if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
              lappend next $other_net
            }
          }
        }
      }
      set nets $next
    }
  }
  return [dict values $cells]
}

proc fence_strip {block name box pattern} {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set cells [port_cells $block $pattern]
  foreach inst $cells {
    $group addInst $inst
  }
  puts "strips: $name holds [llength $cells] cells at the ports $pattern"
}

# cells that buffer a strip's ports join its fence
proc refence_strips {block} {
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    set pattern "[lindex [split [$region getName] _] 0]_*"
    set added 0
    foreach inst [port_cells $block $pattern] {
      if {[$inst getGroup] eq "NULL"} {
        $group addInst $inst
        incr added
      }
    }
    puts "strips: [$region getName] takes in $added port cells"
  }
}

# cells that repairs dropped into a strip join its fence
proc adopt_strip_cells {block} {
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set group [lindex [$region getGroups] 0]
    set adopted 0
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
      }
      # repair never adds a register, so a register found in the box is one that global placement let in, and
      # the legalizer takes it out again
      if {[[$inst getMaster] isSequential]} {
        continue
      }
      lassign [$inst getLocation] x y
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr adopted
      }
    }
    puts "strips: [$region getName] takes in $adopted new cells"
  }
}
