# Setup paths of one laid-out level, or of both levels flat, for the speed breakdown: each endpoint within
# BD_SLACK ns of failing, with its worst path's slack, start and end, the latest arrival at the start pin, the data's
# arrival at the end and the required time, as tab-separated lines in BD_OUT. The period comes from PERIOD through the SDC.
#   one level: BD_LIBS, BD_ODB, BD_SPEF, BD_SDC; BD_FROM, optional, groups of cells whose worst path is written
#   flat: the FLAT_* variables of checks/flat_design.tcl
if {[info exists ::env(FLAT_TOP)]} {
  source [file join [file dirname [info script]] .. checks flat_design.tcl]
} else {
  foreach lib $::env(BD_LIBS) {
    read_liberty $lib
  }
  read_db $::env(BD_ODB)
  read_spef $::env(BD_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(BD_SDC)
  set_propagated_clock [all_clocks]
}

set out [open $::env(BD_OUT) w]
puts $out "# period [get_property [get_clocks clk] period] ns, setup paths within $::env(BD_SLACK) ns of failing"
# each endpoint keeps only its worst path, so the worst path from each group of cells in BD_FROM is written too
if {[info exists ::env(BD_FROM)]} {
  foreach pattern $::env(BD_FROM) {
    set cells [get_cells -quiet $pattern]
    if {![llength $cells]} {
      error "breakdown: no cell matches $pattern"
    }
    foreach end [find_timing_paths -from $cells -path_delay max -group_path_count 1] {
      puts $out [format "# from %s: %.3f %s -> %s" $pattern [get_property $end slack] \
        [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
}
puts $out [join {slack start end start_ns arrival_ns required_ns} \t]
set count 0
foreach end [find_timing_paths -path_delay max -slack_max $::env(BD_SLACK) -group_path_count 1000000 \
    -endpoint_path_count 1] {
  set start [get_property $end startpoint]
  set slack [get_property $end slack]
  # the data's arrival at its end: the path end's own figure where the timer gives one, else its last point's
  if {[catch {get_property $end arrival} arrival]} {
    foreach point [get_property $end points] {
      set arrival [get_property $point arrival]
    }
  }
  set start_arrival [get_property $start arrival_max_rise]
  puts $out [join [list [format %.3f $slack] [get_full_name $start] [get_full_name [get_property $end endpoint]] \
    [format %.3f $start_arrival] [format %.3f $arrival] [format %.3f [expr {$arrival + $slack}]]] \t]
  incr count
}
close $out
puts "breakdown: $count endpoints written to $::env(BD_OUT)"
