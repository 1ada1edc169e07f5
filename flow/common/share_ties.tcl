# Tie cells shared by neighbours. The fanout repair gives each constant input a tie cell of its own, and in the
# partition that is one tie-high cell for each flip-flop's reset pin, 2,200 and more of them (about 4% of the cell
# area). Walking the rows from the south-west, each tie cell that is left keeps up to TIE_SHARE_FANOUT loads of the
# single-load ties of its master whose own tie lies within TIE_SHARE_RADIUS of it; the others are removed with their
# nets. Ties and loads under dont_touch (the spare clusters') stay as they are.
proc share_ties {master_name pin_name fanout radius} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$radius * $dbu}]

  # single-load ties of the master, by row and then x
  set ties {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $master_name || [$inst isDoNotTouch]} {
      continue
    }
    set net [[$inst findITerm $pin_name] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [[[lindex $loads 0] getInst] isDoNotTouch]} {
      continue
    }
    lassign [$inst getLocation] x y
    lappend ties [list $y $x $inst $net [lindex $loads 0]]
  }
  set ties [lsort -integer -index 0 [lsort -integer -index 1 $ties]]

  # rows of ties by y, so that a keeper looks only at the rows within reach
  set by_row [dict create]
  set index 0
  foreach entry $ties {
    dict lappend by_row [lindex $entry 0] $index
    incr index
  }
  set rows [lsort -integer [dict keys $by_row]]
  set taken [lrepeat [llength $ties] 0]
  set removed 0
  set keepers 0
  set index 0
  foreach entry $ties {
    if {[lindex $taken $index]} {
      incr index
      continue
    }
    lassign $entry ky kx keeper keeper_net
    lset taken $index 1
    incr keepers
    set count 1
    foreach row $rows {
      if {$count >= $fanout} {
        break
      }
      if {abs($row - $ky) > $reach} {
        continue
      }
      foreach other [dict get $by_row $row] {
        if {$count >= $fanout} {
          break
        }
        if {[lindex $taken $other]} {
          continue
        }
        lassign [lindex $ties $other] oy ox inst net load
        if {hypot($ox - $kx, $oy - $ky) > $reach} {
          continue
        }
        lset taken $other 1
        $load disconnect
        $load connect $keeper_net
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        incr count
      }
    }
    incr index
  }
  puts "ties: $master_name, [llength $ties] single-load ties down to $keepers, $removed removed"
}
