report_clock_latency -include_internal_latency -digits 3 > $reports/clock_latency.txt
report_clock_skew -setup -include_internal_latency -digits 3 > $reports/clock_skew.txt
report_clock_skew -hold -include_internal_latency -digits 3 >> $reports/clock_skew.txt

# arrivals without derates at each kind of core-clock sink; the partitions and the PHY add
# their own insertion, as their Liberty gives it, behind the pin
proc spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  return [format "%5d sinks  %.3f  %.3f  %.3f ns" [llength $arrivals] [lindex $arrivals 0] \
    [expr {$sum / [llength $arrivals]}] [lindex $arrivals end]]
}
set_timing_derate -early 1.0
set_timing_derate -late 1.0
proc clock_pins {cells} {
  set pins {}
  foreach cell $cells {
    if {[string match sg13g2_* [get_property $cell ref_name]]} {
      lappend pins {*}[get_pins -of_objects $cell -filter is_register_clock]
    }
  }
  return $pins
}
set capture [get_pins -of_objects [get_cells g_lane*capture_*] -filter is_register_clock]

set out [open $reports/clock_arrivals.txt w]
puts $out "sinks at the slow corner, no derates     count  earliest  mean  latest"
set_case_analysis 0 [get_ports scan_mode]
set word_flops [all_registers -clock wclk]
puts $out "top flops and clock gates on clk       [spread [clock_pins [all_registers -clock clk]]]"
puts $out "partition clock pins                   [spread [get_pins u_part*/clk]]"
puts $out "PHY core clock pin                     [spread [get_pins u_phy/CCLK]]"
puts $out "capture flops, from the PHY's WCLK     [spread $capture]"
puts $out "other word-clock flops, from WCLK      [spread [clock_pins $word_flops]]"
set_case_analysis 1 [get_ports scan_mode]
puts $out "word-clock flops on clk, in test       [spread [clock_pins $word_flops]]"
close $out
