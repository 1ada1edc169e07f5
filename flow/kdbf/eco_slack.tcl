# worst slack through each net of the fix, on the start's wires and the ECO's
proc touched_slack {file names register} {
  set out [open $file w]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      foreach pin {D SCD RESET_B} {
        set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 \
          -to [get_pins $register/$pin]]
        if {[llength $paths]} {
          set path [lindex $paths 0]
          puts $out [format "%-5s %s %7.3f  %-26s %s" $corner $side [get_property $path slack] "register/$pin" \
            [get_full_name [get_property $path startpoint]]]
        }
      }
      foreach name $names {
        set paths [find_timing_paths -corner $corner -path_delay $side -group_path_count 1 -through [get_nets $name]]
        if {[llength $paths]} {
          set path [lindex $paths 0]
          puts $out [format "%-5s %s %7.3f  %-26s %s" $corner $side [get_property $path slack] $name \
            [get_full_name [get_property $path endpoint]]]
        } else {
          puts $out [format "%-5s %s %7s  %-26s" $corner $side none $name]
        }
      }
    }
  }
  close $out
}
