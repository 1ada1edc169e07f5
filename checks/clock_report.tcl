source [file join [file dirname [info script]] flat_design.tcl]

set reports $::env(FLAT_REPORTS)
file mkdir $reports
set clock_name [get_name [get_clocks $::env(SINK_CLOCK)]]
lassign $::env(SINK_PHY) phy_cell phy_pin phy_insertion
lassign $::env(SINK_WINDOW) window_low window_high

proc level {name} {
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return partition
    }
  }
  return top
}

# leaf loads of a net, followed into the partitions
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_hierarchical]} {
      lappend loads {*}[net_loads [get_nets [get_full_name $pin]]]
    } else {
      lappend loads $pin
    }
  }
  return $loads
}

proc carries_clock {pin} {
  foreach clock [get_property $pin clocks] {
    if {[get_name $clock] eq $::clock_name} {
      return 1
    }
  }
  return 0
}

proc clock_outputs {cell} {
  set outputs {}
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin] && [carries_clock $pin]} {
      lappend outputs $pin
    }
  }
  return $outputs
}

# the PHY's internal flops sit behind its pin, so its insertion is added to the pin's arrival
proc sink_kind {pin cell} {
  if {[get_property $cell ref_name] eq $::phy_cell && [get_property $pin lib_pin_name] eq $::phy_pin} {
    return PHY
  }
  if {![get_property $pin is_register_clock] || ![carries_clock $pin]} {
    return ""
  }
  if {[get_property $cell is_memory]} {
    return SRAM
  }
  return "[level [get_full_name $pin]] flop"
}

proc arrival {pin side} {
  set time [get_property $pin arrival_${side}_rise]
  if {[dict get $::sinks [get_full_name $pin] kind] eq "PHY"} {
    set time [expr {$time + $::phy_insertion}]
  }
  return $time
}

# walk the tree from a clock driver; returns {latest name earliest name} of the sinks below it and keeps the worst
# spread of two sinks on different branches, less the credit of the path they share up to the driver
set sinks [dict create]
set spread {-1.0 {} {} {} 0.0}
set other_loads {}
proc walk {driver} {
  set branches {}
  foreach load [net_loads [get_nets -of_objects $driver]] {
    set cell [get_cells -of_objects $load]
    set outputs [clock_outputs $cell]
    if {[llength $outputs]} {
      foreach output $outputs {
        set branch [walk $output]
        if {[llength $branch]} {
          lappend branches $branch
        }
      }
      continue
    }
    set kind [sink_kind $load $cell]
    if {$kind eq ""} {
      lappend ::other_loads [get_full_name $load]
      continue
    }
    set name [get_full_name $load]
    dict set ::sinks $name kind $kind
    set late [arrival $load max]
    set early [arrival $load min]
    dict set ::sinks $name late $late
    dict set ::sinks $name early $early
    lappend branches [list $late $name $early $name]
  }
  if {![llength $branches]} {
    return {}
  }

  set credit [expr {[get_property $driver arrival_max_rise] - [get_property $driver arrival_min_rise]}]
  set by_early [lsort -real -index 2 -indices $branches]
  for {set index 0} {$index < [llength $branches] && [llength $branches] > 1} {incr index} {
    set partner [lindex $by_early [expr {[lindex $by_early 0] == $index ? 1 : 0}]]
    lassign [lindex $branches $index] late late_name
    lassign [lrange [lindex $branches $partner] 2 3] early early_name
    set value [expr {$late - $early - $credit}]
    if {$value > [lindex $::spread 0]} {
      set ::spread [list $value $late_name $early_name [get_full_name $driver] $credit]
    }
  }
  set latest [lindex [lsort -real -decreasing -index 0 $branches] 0]
  set earliest [lindex [lsort -real -index 2 $branches] 0]
  return [concat [lrange $latest 0 1] [lrange $earliest 2 3]]
}

# derates as the constraints set them
lassign [walk [lindex [get_property [get_clocks $clock_name] sources] 0]] latest latest_name earliest earliest_name
lassign $spread spread_value spread_late spread_early spread_driver spread_credit

# every register that the clock reaches must be among the sinks
set missing {}
foreach pin [all_registers -clock $clock_name -clock_pins] {
  if {![dict exists $sinks [get_full_name $pin]] && [carries_clock $pin] \
      && ![llength [clock_outputs [get_cells -of_objects $pin]]]} {
    lappend missing [get_full_name $pin]
  }
}
set kinds {"top flop" "partition flop" SRAM PHY}
set found [dict create]
foreach kind $kinds {
  dict set found $kind 0
}
dict for {name sink} $sinks {
  dict incr found [dict get $sink kind]
}

# the window without derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set outside {}
dict for {name sink} $sinks {
  set pin [get_pins $name]
  set high [arrival $pin max]
  set low [arrival $pin min]
  dict set sinks $name high $high
  dict set sinks $name low $low
  if {$high > $window_high || $low < $window_low} {
    lappend outside [list $name [dict get $sink kind] $low $high]
  }
}

# figures by kind
set report [open $reports/clock_report.txt w]
puts $report "sinks of $clock_name, mode $::env(FLAT_MODE), corner $::env(FLAT_CORNER)"
puts $report ""
puts $report [format "%-16s %6s  %-17s  %-17s  %s" "" "" "with derates" "without derates" "outside"]
puts $report [format "%-16s %6s  %8s %8s  %8s %8s  %s" kind sinks earliest latest earliest latest "the window"]
foreach kind [concat $kinds all] {
  set early {}
  set late {}
  set low {}
  set high {}
  dict for {name sink} $sinks {
    if {$kind eq "all" || [dict get $sink kind] eq $kind} {
      lappend early [dict get $sink early]
      lappend late [dict get $sink late]
      lappend low [dict get $sink low]
      lappend high [dict get $sink high]
    }
  }
  set count [llength $early]
  set out 0
  foreach entry $outside {
    if {$kind eq "all" || [lindex $entry 1] eq $kind} {
      incr out
    }
  }
  if {$count} {
    puts $report [format "%-16s %6d  %8.3f %8.3f  %8.3f %8.3f  %d" $kind $count [tcl::mathfunc::min {*}$early] \
      [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high] $out]
  } else {
    puts $report [format "%-16s %6d" $kind 0]
  }
}
puts $report ""
puts $report [format "latest    %.3f ns at %s" $latest $latest_name]
puts $report [format "earliest  %.3f ns at %s" $earliest $earliest_name]
puts $report [format "spread    %.3f ns from %s to %s, after %.3f ns of common-path credit at %s" \
  $spread_value $spread_early $spread_late $spread_credit $spread_driver]
puts $report [format "loads     %d loads of the tree are neither tree cells nor sinks: %s" [llength $other_loads] \
  [join [lrange $other_loads 0 9] ", "]]
puts $report [format "window    %d sinks outside %.2f to %.2f ns without derates" [llength $outside] $window_low \
  $window_high]
set outside [lmap entry $outside {
  lassign $entry name kind low high
  list {*}$entry [expr {max($window_low - $low, $high - $window_high)}]
}]
foreach entry [lrange [lsort -real -decreasing -index 4 $outside] 0 19] {
  lassign $entry name kind low high
  puts $report [format "          %-15s %.3f to %.3f ns  %s" $kind $low $high $name]
}

# port registers against the neighbours, whose registers are clocked at their own limit
puts $report ""
puts $report "port registers against the neighbours' $::env(SINK_NEIGHBOURS) ns"
foreach prefix $::env(SINK_PORTS) {
  set pins {}
  foreach end [get_fanout -from [get_ports -filter "direction == input" ${prefix}*] -endpoints_only -flat] {
    lappend pins {*}[get_pins -of_objects [get_cells -of_objects $end] -filter "is_register_clock == 1"]
  }
  lappend pins {*}[get_fanin -to [get_ports -filter "direction == output" ${prefix}*] -startpoints_only -flat]
  set late {}
  set high {}
  foreach name [lsort -unique [lmap pin $pins {get_full_name $pin}]] {
    if {[dict exists $sinks $name]} {
      lappend late [dict get $sinks $name late]
      lappend high [dict get $sinks $name high]
    }
  }
  if {![llength $late]} {
    rule 0 "port registers: no register of clk meets the ${prefix}* ports"
    continue
  }
  set first [tcl::mathfunc::min {*}$late]
  set last [tcl::mathfunc::max {*}$late]
  puts $report [format "%-6s %3d registers, %.3f to %.3f ns with derates (%.3f to %.3f ns before the neighbours),\
    %.3f to %.3f ns without" $prefix [llength $late] $first $last [expr {$::env(SINK_NEIGHBOURS) - $last}] \
    [expr {$::env(SINK_NEIGHBOURS) - $first}] [tcl::mathfunc::min {*}$high] [tcl::mathfunc::max {*}$high]]
}
close $report

set list [open $reports/sinks.txt w]
puts $list [format "%-15s %8s %8s %8s %8s  %s" kind early late low high pin]
dict for {name sink} $sinks {
  dict with sink {
    puts $list [format "%-15s %8.3f %8.3f %8.3f %8.3f  %s" $kind $early $late $low $high $name]
  }
}
close $list

set counts [lmap kind $kinds {string cat [dict get $found $kind] " " $kind}]
rule [expr {![llength $missing]}] "sinks: [join $counts {, }], [llength $missing] registers of $clock_name not reached"
if {[llength $missing]} {
  set file [open $reports/missing.txt w]
  puts $file [join $missing \n]
  close $file
}
set memories [llength [get_cells -filter "is_memory == 1" *]]
rule [expr {[dict get $found SRAM] == $memories && [dict get $found PHY] == 1}] \
  "macros: [dict get $found SRAM] of $memories SRAM clock pins and [dict get $found PHY] PHY clock pin reached"
rule [expr {$latest <= $::env(SINK_LATEST)}] \
  [format "latest: %.3f ns at %s, limit %s ns" $latest $latest_name $::env(SINK_LATEST)]
rule [expr {$spread_value <= $::env(SINK_SPREAD)}] [format "spread: %.3f ns from %s to %s, limit %s ns" \
  $spread_value $spread_early $spread_late $::env(SINK_SPREAD)]
puts [format "window: %d sinks outside %.2f to %.2f ns without derates" [llength $outside] $window_low $window_high]

exit [expr {$failures > 0}]
