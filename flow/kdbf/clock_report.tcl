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

# port registers in the strips, by their fences
proc strip_cells {name} {
  set cells {}
  set group [lindex [[[ord::get_db_block] findRegion $name] getGroups] 0]
  foreach inst [$group getInsts] {
    if {[[$inst getMaster] isSequential]} {
      lappend cells [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
  return $cells
}

set out [open $reports/clock_arrivals.txt w]
puts $out "sinks at the slow corner, no derates     count  earliest  mean  latest"
set_case_analysis 0 [get_ports scan_mode]
set word_flops [all_registers -clock wclk]
set word_names [dict create]
foreach cell [concat $word_flops [all_registers -clock wclk_test] [get_cells g_lane*capture_*]] {
  dict set word_names [get_full_name $cell] 1
}
set core_flops {}
foreach cell [all_registers -clock clk] {
  if {![dict exists $word_names [get_full_name $cell]]} {
    lappend core_flops $cell
  }
}
puts $out "top flops and clock gates on clk       [spread [clock_pins $core_flops]]"
puts $out "descriptor port registers, west strip  [spread [clock_pins [strip_cells desc_strip]]]"
puts $out "output port registers, east strip      [spread [clock_pins [strip_cells out_strip]]]"
puts $out "partition clock pins                   [spread [get_pins u_part*/clk]]"
puts $out "PHY core clock pin                     [spread [get_pins u_phy/CCLK]]"
puts $out "capture flops, from the PHY's WCLK     [spread $capture]"
puts $out "word-clock flops, from WCLK            [spread [clock_pins $word_flops]]"
set_case_analysis 1 [get_ports scan_mode]
puts $out "word-clock flops on clk, in test       [spread [clock_pins $word_flops]]"
close $out
