source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set budget $::env(SHARE_BUDGET)
set clock [get_clocks $::env(SHARE_CLOCK)]
set period [get_property $clock period]
set setup_uncertainty $::env(SHARE_SETUP_UNCERTAINTY)
set hold_uncertainty $::env(SHARE_HOLD_UNCERTAINTY)

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# the largest and smallest of a pin's rise and fall figures, empty where no path passes
proc extreme {pin property choose} {
  set values {}
  foreach edge {rise fall} {
    set value [get_property $pin ${property}_$edge]
    if {[finite $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$choose {*}$values]
}

# the partition's mean clock arrival, midway between early and late at each of its flops, as its port delays
# count from it
proc mean_arrival {partition} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock $::clock -edge_triggered -clock_pins] {
    if {[string first $partition/ [get_full_name $pin]] != 0} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_memory]} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
      continue
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
  if {!$count} {
    return ""
  }
  return [expr {$sum / $count}]
}

# leaf pins of a partition pin's net inside the partition: the loads of an input, the driver of an output
proc inner_pins {partition_pin direction} {
  set inner [get_nets -quiet [get_full_name $partition_pin]]
  if {![llength $inner]} {
    return {}
  }
  set wanted [expr {$direction eq "in" ? "input" : "output"}]
  set found {}
  foreach pin [get_pins -quiet -of_objects $inner] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq $wanted} {
      lappend found $pin
    }
  }
  return $found
}

# An input's share is its arrival at the partition's first cell behind the pin, less the mean. An output's share is
# the time the top takes from the partition's last cell before the pin, as an output delay against the mean. Both
# take in the few micrometres of partition wire between the pin and its port buffer.
set figures [open $::env(SHARE_FIGURES) w]
foreach partition $partitions {
  set mean [mean_arrival $partition]
  if {$mean eq ""} {
    rule 0 "$partition: no flop on [get_name $clock]"
    continue
  }
  foreach {group entry} $::env(SHARE_GROUPS) {
    lassign $entry direction patterns
    set late ""
    set early ""
    set late_pin ""
    set early_pin ""
    set pins 0
    foreach pattern $patterns {
      foreach partition_pin [get_pins -quiet $partition/$pattern] {
        incr pins
        foreach pin [inner_pins $partition_pin $direction] {
          if {$direction eq "in"} {
            set high [extreme $pin arrival_max max]
            set low [extreme $pin arrival_min min]
            if {$high ne ""} {
              set high [expr {$high - $mean}]
            }
            if {$low ne ""} {
              set low [expr {$low - $mean}]
            }
          } else {
            # required times from the pin's slack, the tightest edge of each
            set high ""
            set low ""
            set arrival [extreme $pin arrival_max max]
            set slack [extreme $pin slack_max min]
            if {$arrival ne "" && $slack ne ""} {
              set high [expr {$period + $mean - $setup_uncertainty - ($arrival + $slack)}]
            }
            set arrival [extreme $pin arrival_min min]
            set slack [extreme $pin slack_min min]
            if {$arrival ne "" && $slack ne ""} {
              set low [expr {$mean + $hold_uncertainty - ($arrival - $slack)}]
            }
          }
          if {$high ne "" && ($late eq "" || $high > $late)} {
            set late $high
            set late_pin [get_full_name $partition_pin]
          }
          if {$low ne "" && ($early eq "" || $low < $early)} {
            set early $low
            set early_pin [get_full_name $partition_pin]
          }
        }
      }
    }
    if {!$pins || $late eq "" || $early eq ""} {
      rule 0 "$partition $group: no timed path across its $pins pins in mode $mode"
      continue
    }
    # a share over its budget is reported here and judged by the table, so that the session fails only when it
    # cannot measure
    puts [format "%s %s %s %s %s: top's share %.3f ns (budget %.2f), earliest %.3f ns (budget 0.0), mean clock\
      arrival %.3f ns" [expr {$late <= $budget && $early >= 0.0 ? "WITHIN" : "OVER"}] $partition $group $mode \
      $corner $late $budget $early $mean]
    puts $figures [format "%s %s %s %s %.3f %.3f %.3f %s %s" $partition $group $mode $corner $late $early $mean \
      $late_pin $early_pin]
  }
}
close $figures

exit [expr {$failures > 0}]
