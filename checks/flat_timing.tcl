source [file join [file dirname [info script]] flat_design.tcl]

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
file mkdir $reports

# partition pins on either side of the edge, the clock pin aside
set edge [dict create into {} {out of} {}]
foreach partition $partitions {
  foreach pin [get_pins -of_objects [get_cells $partition]] {
    if {[llength [get_property $pin clocks]]} {
      continue
    }
    dict lappend edge [expr {[get_property $pin direction] eq "input" ? "into" : "out of"}] $pin
  }
}

proc level {pin} {
  set name [get_full_name $pin]
  foreach partition $::partitions {
    if {[string first $partition/ $name] == 0} {
      return $partition
    }
  }
  return top
}

set summary [open $reports/summary.txt w]
puts $summary "flat timing, mode $mode, corner $corner"
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set failing 0
  foreach end [find_timing_paths -path_delay $side -slack_max 0.0 -group_path_count 100000 -endpoint_path_count 1] {
    if {[get_property $end slack] < 0.0} {
      incr failing
    }
  }

  # worst paths across the partition edge, each way
  set across {}
  dict for {way pins} $edge {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 5 -endpoint_path_count 1]
    foreach end $ends {
      set start [get_property $end startpoint]
      set finish [get_property $end endpoint]
      lappend across [list [get_property $end slack] $way [level $start] [level $finish] \
        [get_full_name $start] [get_full_name $finish]]
    }
    set file $reports/${check}_[string map {" " _} $way].txt
    report_checks -through $pins -path_delay $side -group_path_count 3 -endpoint_path_count 1 \
      -sort_by_slack -format full_clock_expanded -digits 3 > $file
  }
  set across [lsort -real -index 0 $across]
  set edge_worst none
  if {[llength $across]} {
    set edge_worst [format %.3f [lindex $across 0 0]]
  }

  set line [format "%s %s %s: worst %.3f ns, total %.3f ns, %d failing endpoints, across the partition edge %s ns" \
    $mode $corner $check $worst $total $failing $edge_worst]
  rule [expr {$worst >= 0.0}] $line
  puts $summary $line
  foreach path $across {
    lassign $path slack way from to start finish
    puts $summary [format "  %8.3f  %-7s %-8s %-8s %s -> %s" $slack $way $from $to $start $finish]
  }
  report_checks -path_delay $side -group_path_count 5 -endpoint_path_count 1 -sort_by_slack \
    -format full_clock_expanded -digits 3 > $reports/$check.txt
}
close $summary

exit [expr {$failures > 0}]
