# The repairs after placement add fanout buffers to the routes between the north test ports and the partitions,
# at the smallest strength that keeps slew, and the port repeaters' own sizes go by wire length alone. In mode shift
# a buf_2 driving seven loads at the end of the scan_en route took its share into u_part1 to 4.052 ns against the
# 4.0 ns budget, so each buffer or inverter on these routes that drives LOADED_FANOUT loads or more is given at least
# LOADED_STRENGTH. Hold buffers keep their size, since their delay is what they are there for.
source flow/kdbf/port_repeaters.tcl

proc size_loaded_repeaters {partition_pins fanout wanted} {
  set changed 0
  set seen {}
  foreach pin [get_pins $partition_pins] {
    foreach cell [port_repeater_chain $pin] {
      set name [get_full_name $cell]
      if {$name in $seen || [string match hold* $name]} {
        continue
      }
      lappend seen $name
      set master [get_property [get_lib_cells -of_objects $cell] name]
      regexp {^sg13g2_(buf|inv)_([0-9]+)$} $master -> family strength
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set loads [llength [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]]
      if {$loads >= $fanout && $strength < $wanted} {
        unset_dont_touch $cell
        replace_cell $cell sg13g2_${family}_$wanted
        set_dont_touch $cell
        incr changed
        puts "port repeater $name: $master to sg13g2_${family}_$wanted for $loads loads"
      }
    }
  }
  puts "port repeaters: $changed of [llength $seen] on the routes resized for their loads"
}

# The hold repair put its buffers at the root of the scan_en route, ahead of every branch, which took u_part1's share
# to 4.030 ns however the drivers were sized. While hold is repaired, the nets of the scan_en and scan_mode routes are
# held, so that hold buffers go on the branches to the top's own registers, which are what need them. The scan_in
# routes reach only their partition, whose own hold asks for their delay.
proc port_route_nets {partition_pins} {
  set nets {}
  foreach pin [get_pins $partition_pins] {
    lappend nets [get_nets -of_objects $pin]
    foreach cell [port_repeater_chain $pin] {
      lappend nets [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    }
  }
  return [lsort -unique [lmap net $nets {get_full_name $net}]]
}
