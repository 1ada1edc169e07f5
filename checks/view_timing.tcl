# through the block's Liberty view, in a wrapper of its own
if {[info exists ::env(VIEW_LIB)]} {
  set failures 0
  proc rule {passed text} {
    if {!$passed} {
      incr ::failures
    }
    puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
  }
  foreach file [list $::env(VIEW_LIB) $::env(VIEW_NETLIST) $::env(FLAT_SDC)] {
    if {![file readable $file]} {
      rule 0 "input: $file cannot be read"
      exit 1
    }
  }
  read_liberty $::env(VIEW_LIB)
  read_verilog $::env(VIEW_NETLIST)
  link_design $::env(FLAT_TOP)_view
  read_sdc $::env(FLAT_SDC)

  # the view gives its clock insertion as clock tree path arcs, which count only on a propagated clock
  set_propagated_clock [all_clocks]
  set source "view [file tail $::env(VIEW_LIB)]"
} else {
  # flat, on both levels' netlists
  source [file join [file dirname [info script]] flat_design.tcl]
  set source "flat"
}

# the derates. Flat, the block's own: 5% on every cell and net delay, early and late. Through the view, the
# convention that doc/integration.rst gives the SoC: the view's check arcs (setup, hold) hold the block's derates
# already and its delay arcs (clock to output, clock insertion) do not, so the SoC derates the block's cell delays
# with its own OCV and leaves its checks alone, with these two commands on the block's instance
if {$source eq "flat"} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
} else {
  set_timing_derate -cell_delay -early 0.95 [get_cells u_view]
  set_timing_derate -cell_delay -late 1.05 [get_cells u_view]
}

set groups {
  desc_data {in desc_data[*]}
  desc_valid {in desc_valid}
  out_ready {in out_ready}
  desc_ready {out desc_ready}
  out_data {out out_data[*]}
  out_tag {out out_tag[*]}
  out_valid {out out_valid}
}

set figures [open $::env(VIEW_FIGURES) w]
foreach {group entry} $groups {
  lassign $entry way pattern
  set ports [get_ports $pattern]
  foreach {check side} {setup max hold min} {
    if {$way eq "in"} {
      set paths [find_timing_paths -from $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    if {![llength $paths]} {
      rule 0 "$group $check: no path"
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    # the view's arc that the path takes: an input's setup or hold check, an output's clock-to-output arc, late for
    # setup and early for hold
    if {$way eq "in"} {
      set arc $check
    } else {
      set arc [expr {$check eq "setup" ? "clock_to_output_late" : "clock_to_output_early"}]
    }
    puts $figures [format "%s %s %s %.3f %s %s %s" $::env(FLAT_CORNER) $group $check $slack \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] $arc]
    puts [format "%s %s %s %s: %.3f ns" $source $::env(FLAT_CORNER) $group $check $slack]
  }
}
close $figures

exit [expr {$failures > 0}]
