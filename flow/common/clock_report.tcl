report_clock_latency -corner slow -digits 3 > $reports/clock_latency.txt
report_clock_skew -setup -corner slow -digits 3 > $reports/clock_skew.txt
report_clock_skew -hold -corner fast -digits 3 >> $reports/clock_skew.txt

# insertion and spread at the slow corner over every register and macro clock pin, clock
# gates aside, as the tree's targets count them
set arrivals {}
foreach pin [concat [all_registers -clock_pins] [get_pins -of_objects [get_cells -filter "is_memory"] -filter "is_register_clock"]] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real -unique $arrivals]
set tree [open $reports/clock_tree.txt w]
puts $tree [format "clock pins %d, insertion %.3f to %.3f ns, spread %.3f ns" [llength [all_registers -clock_pins]] \
  [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $tree

# clock arrivals at the registers that an SRAM output reaches through buffers
proc capture_arrivals {pin} {
  set arrivals {}
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return $arrivals
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"]
    if {$clock ne ""} {
      lappend arrivals [get_property $clock arrival_max_rise]
    } elseif {[get_property [get_property $cell liberty_cell] is_buffer]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        lappend arrivals {*}[capture_arrivals $output]
      }
    }
  }
  return $arrivals
}

# each SRAM's clock arrival beside its capture flops', which must not come earlier
set sram_report [open $reports/sram_clock.txt w]
set early_captures {}
foreach inst [get_cells -filter "is_memory"] {
  set name [get_full_name $inst]
  set sram_arrival [get_property [get_pins $name/A_CLK] arrival_max_rise]
  set captures {}
  foreach out [get_pins $name/A_DOUT*] {
    lappend captures {*}[capture_arrivals $out]
  }
  set captures [lsort -real $captures]
  puts $sram_report [format "%-28s clock %.3f ns, %d capture flops %.3f to %.3f ns" $name $sram_arrival \
    [llength $captures] [lindex $captures 0] [lindex $captures end]]
  if {[llength $captures] == 0 || [lindex $captures 0] < $sram_arrival} {
    lappend early_captures $name
  }
}
close $sram_report
if {[llength $early_captures]} {
  error "clock report: capture flops clocked before their SRAM, or none found, at $early_captures"
}

# the mean and latest arrival at the flops without derates, which the top aligns the partition's clock pin by; the
# derates are left at 1.0, so this comes last
set_timing_derate -early 1.0
set_timing_derate -late 1.0
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set sum 0.0
foreach arrival $arrivals {
  set sum [expr {$sum + $arrival}]
}
set mean_file [open $reports/clock_mean.txt w]
puts $mean_file [format "%.4f %.4f mean and latest arrival at %d flops without derates, slow corner" \
  [expr {$sum / [llength $arrivals]}] [lindex $arrivals end] [llength $arrivals]]
close $mean_file
