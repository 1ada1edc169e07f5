# Repeaters on the routes between the north test ports and the partitions' pins, sized for the wire that each drives.
#
# These routes run up to 2,200 um from the north edge to the lower partitions. Placement's repair strings them with
# the smallest buffers and inverters that keep slew within its limit, since the flow times them at 8.0 ns against
# the partition's view and finds room. In mode shift, though, the top's share of each partition port is held to its
# 4.0 ns budget (doc/budgets.rst), and on route 13 a chain of sg13g2_buf_1 and sg13g2_inv_1 stages driving 600 to
# 900 um each took scan_in into u_part2 to 4.40 ns. Each repeater on such a route is given at least the drive
# strength that its wire length asks for; none is made smaller, and the routes keep their topology. The later stages'
# repair sizes every cell for area where paths meet, which took the first sized repeaters back to the smallest cells
# by the routed layout, so each repeater on these routes is then kept as it is, as the reset branch buffers are.

# drive strength by the half-perimeter of the net that a repeater drives, in um: the longest net that each
# strength is given, the last one for anything longer
set ::port_repeater_sizes {100 2 300 4 1000 8 inf 16}

proc port_repeater_strength {length} {
  foreach {longest strength} $::port_repeater_sizes {
    if {$length <= $longest} {
      return $strength
    }
  }
}

proc is_port_repeater {cell} {
  regexp {^sg13g2_(buf|inv)_([0-9]+)$} [get_property [get_lib_cells -of_objects $cell] name]
}

# the net's half-perimeter over all of its pins and ports, in um
proc net_length {net} {
  set box [[sta::sta_to_db_net $net] getTermBBox]
  expr {([$box dx] + [$box dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

# the repeaters between a partition pin and the top's port: back from an input pin to its port, forward from an
# output pin to its port
proc port_repeater_chain {pin} {
  set chain {}
  set net [get_nets -of_objects $pin]
  set direction [get_property $pin direction]
  while {[llength $chain] < 64} {
    if {$direction eq "input"} {
      set next [get_pins -quiet -of_objects $net -filter "direction == output"]
    } else {
      set next [get_pins -quiet -of_objects $net -filter "direction == input"]
      if {[llength $next] != 1} {
        break
      }
    }
    if {[llength $next] != 1} {
      break
    }
    set cell [get_cells -of_objects $next]
    if {![is_port_repeater $cell]} {
      break
    }
    lappend chain $cell
    set other [expr {$direction eq "input" ? "input" : "output"}]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == $other"]]
  }
  return $chain
}

proc size_port_repeaters {partition_pins} {
  set changed 0
  set seen {}
  foreach pin [get_pins $partition_pins] {
    foreach cell [port_repeater_chain $pin] {
      set name [get_full_name $cell]
      if {$name in $seen} {
        continue
      }
      lappend seen $name
      # a buffer placed by the flow itself, such as the partitions' scan enable branch, keeps its size
      if {[[[ord::get_db_block] findInst $name] isDoNotTouch]} {
        continue
      }
      set master [get_property [get_lib_cells -of_objects $cell] name]
      regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> family strength
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set length [net_length [get_nets -of_objects $output]]
      set wanted [port_repeater_strength $length]
      if {$wanted > $strength} {
        replace_cell $cell sg13g2_${family}_$wanted
        incr changed
        puts [format "port repeater %s: %s to sg13g2_%s_%d for %.0f um" $name $master $family $wanted $length]
      }
      set_dont_touch $cell
    }
  }
  puts "port repeaters: [llength $seen] on the routes, $changed resized, all kept from later repair"
}
