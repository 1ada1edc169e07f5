source flow/common/open.tcl

# both cell Liberty revisions on the routed wires, one pair of corners each
source flow/common/extract.tcl
set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports
proc corner_slack {file} {
  set out [open $file w]
  foreach corner $::env(CORNERS) {
    foreach side {max min} {
      set worst [find_timing_paths -corner $corner -path_delay $side -group_path_count 1]
      puts $out [format "%-9s %s %7.3f ns  %s" $corner $side [get_property $worst slack] \
        [get_full_name [get_property $worst endpoint]]]
    }
  }
  close $out
}
corner_slack $reports/slack_before.txt

# the later revision gives every input pin a capacitance range, and late paths take its upper end;
# only the cells on the paths that then miss are sized, since buffers or moved cells would crowd
# the lane column and reroute more than those paths
set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
remove_fillers
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_last_gasp

# only the resized cells are legalized, the rest stay where they were routed
set resized {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set log [open $reports/resized.txt w]
foreach inst $resized {
  set name [$inst getName]
  puts $log "$name [expr {[dict exists $masters $name] ? [dict get $masters $name] : "new"}] [[$inst getMaster] getName]"
}
close $log
puts "eco: [llength $resized] cells resized"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antenna.rpt

source flow/common/extract.tcl
corner_slack $reports/slack_after.txt
source flow/common/save.tcl
