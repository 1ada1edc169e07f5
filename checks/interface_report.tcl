source checks/flat_design.tcl

# worst slack of each group of interface paths, at this mode and corner
proc worst {label delay args} {
  set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    rule 0 "$label: no path"
    return
  }
  set path [lindex $paths 0]
  set slack [format %.3f [get_property $path slack]]
  set end [get_full_name [get_property $path endpoint]]
  puts [format "%-24s %-5s %8s ns  %s" $label $delay $slack $end]
}

set corner "$::env(FLAT_MODE) $::env(FLAT_CORNER)"
puts "interface paths, $corner"

# LOCK leaves the PHY on the word clock, where the sign-off's crossing search does not start, so the two-flop
# synchronizer that takes it into clk is traced here: LOCK reaches the first stage alone, and that stage the second
# and otherwise only scan data pins, which a low scan_en leaves unused
proc loads_of {pin} {
  set net [get_nets -of_objects $pin]
  lmap load [get_pins -of_objects $net -filter "direction == input"] {
    list [get_full_name [get_cells -of_objects $load]] [get_property $load lib_pin_name]
  }
}
set first [loads_of [get_pins u_phy/LOCK]]
set first_cell [lindex $first 0 0]
set second {}
if {[llength $first] == 1 && [string match u_phy_ctrl.u_lock_sync.first* $first_cell]} {
  set second [loads_of [get_pins $first_cell/Q]]
}
set stages [lsort -unique [lmap load $second {if {[lindex $load 1] eq "SCD"} continue; lindex $load 0}]]
rule [expr {[llength $first] == 1 && [lindex $first 0 1] eq "D" && [llength $stages] == 1 && \
  [string match u_phy_ctrl.u_lock_sync.q* [lindex $stages 0]]}] \
  "lock synchronizer: u_phy/LOCK drives [join [lmap load $first {join $load /}] {, }], whose Q drives\
  [join [lmap load $second {join $load /}] {, }]"

# the port delays carry the neighbours' later clock as a fixed offset, which must cover the slow corner's
set mean [mean_clock_arrival clk]
puts [format "mean clock arrival %.3f ns, neighbours' offset in the SDC %.2f ns" $mean $::neighbours]
if {$::env(FLAT_CORNER) eq "slow"} {
  rule [expr {$::env(SINK_NEIGHBOURS) - $mean <= $::neighbours + 1e-6}] [format \
    "neighbours: %.3f ns from the mean arrival to %.1f ns, within the offset" \
    [expr {$::env(SINK_NEIGHBOURS) - $mean}] $::env(SINK_NEIGHBOURS)]
}
worst "PHY settings" max -to [get_pins u_phy/CFG_*]
worst "PHY settings" min -to [get_pins u_phy/CFG_*]

# the word clock is held still in mode shift, so LOCK launches nothing there
if {[llength [get_clocks -quiet wclk]]} {
  worst "PHY lock" max -from [get_pins u_phy/LOCK]
} else {
  puts "PHY lock: no word clock in this mode"
}
worst "descriptor inputs" max -from [get_ports {desc_data[*] desc_valid}]
worst "descriptor inputs" min -from [get_ports {desc_data[*] desc_valid}]
worst "descriptor ready" max -to [get_ports desc_ready]
worst "descriptor ready" min -to [get_ports desc_ready]
worst "output stream" max -to [get_ports {out_data[*] out_tag[*] out_valid}]
worst "output stream" min -to [get_ports {out_data[*] out_tag[*] out_valid}]
worst "output ready" max -from [get_ports out_ready]
worst "output ready" min -from [get_ports out_ready]
report_checks -to [get_pins u_phy/CFG_*] -path_delay min -format full_clock_expanded -digits 3 \
  > $::env(FLAT_REPORTS)/phy_settings_hold.txt
if {[llength [get_clocks -quiet wclk]]} {
  report_checks -from [get_pins u_phy/LOCK] -path_delay max -format full_clock_expanded -digits 3 \
    > $::env(FLAT_REPORTS)/phy_lock.txt
}
puts "interface report: $::failures failures"
exit [expr {$::failures > 0}]
