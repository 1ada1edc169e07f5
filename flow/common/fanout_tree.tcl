# a buffer tree for a net of many loads, such as the scan enable: the loads are split in halves
# across the longer side of their box until each group fits one buffer, a buffer goes at each
# group's centre, and the buffers' inputs are split again the same way until the driver's own
# fanout fits; repair_design would buffer such a net in long chains
proc place_of_pin {pin} {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  lassign [$inst getLocation] x y
  return [list $x $y $pin]
}

proc split_groups {points fanout} {
  set done {}
  set work [list $points]
  while {[llength $work] > 0} {
    set group [lindex $work 0]
    set work [lrange $work 1 end]
    if {[llength $group] <= $fanout} {
      lappend done $group
      continue
    }
    set xs [lmap point $group {lindex $point 0}]
    set ys [lmap point $group {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $group]
    set half [expr {[llength $sorted] / 2}]
    lappend work [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
  }
  return $done
}

proc fanout_tree {net cell fanout name} {
  set level 0
  while 1 {
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $loads] <= $fanout} {
      break
    }
    set groups [split_groups [lmap pin $loads {place_of_pin $pin}] $fanout]
    foreach group $groups {
      set x 0
      set y 0
      foreach point $group {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
      }
      set count [llength $group]
      set location [list [ord::dbu_to_microns [expr {$x / $count}]] [ord::dbu_to_microns [expr {$y / $count}]]]
      insert_buffer -buffer_cell $cell -load_pins [lmap point $group {lindex $point 2}] -location $location \
        -buffer_name ${name}_$level -net_name ${name}_$level
    }
    puts "fanout tree: [get_full_name $net] level $level, [llength $loads] loads in [llength $groups] groups"
    incr level
  }
}
