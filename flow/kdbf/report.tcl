set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports
estimate_parasitics -placement

report_worst_slack -max -digits 3 > $reports/setup_wns.txt
report_tns -digits 3 > $reports/setup_tns.txt
report_worst_slack -min -digits 3 > $reports/hold_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt

# utilization of the top's rows, in each strip and elsewhere, hard blockages left out
set block [ord::get_db_block]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
proc overlap {box x0 y0 x1 y1} {
  set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set height [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  return [expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}]
}

# rows and cells by region: each strip, the spine between the partitions, and the plain
# channels between them
set spine_west 0
set spine_east [[$block getDieArea] xMax]
set centre [expr {$spine_east / 2}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART)} {
    set box [$inst getBBox]
    if {[$box xMax] <= $centre} {
      set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
      set spine_east [expr {min($spine_east, [$box xMin])}]
    }
  }
}
set areas {}
foreach region [$block getRegions] {
  dict set areas [$region getName] [lindex [$region getBoundaries] 0]
}
proc region_of {areas x y spine_west spine_east} {
  dict for {name box} $areas {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      return $name
    }
  }
  return [expr {$x >= $spine_west && $x < $spine_east ? "spine" : "channels"}]
}

set rows [dict create spine 0.0 channels 0.0]
set die_height [[$block getDieArea] yMax]
foreach row [$block getRows] {
  set box [$row getBBox]
  set rest [expr {double([$box dx]) * [$box dy]}]
  dict for {name region} $areas {
    set inside [overlap $box [$region xMin] [$region yMin] [$region xMax] [$region yMax]]
    set before [expr {[dict exists $rows $name] ? [dict get $rows $name] : 0.0}]
    dict set rows $name [expr {$before + $inside}]
    set rest [expr {$rest - $inside}]
  }
  set spine [overlap $box $spine_west 0 $spine_east $die_height]
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      set hard [$blockage getBBox]
      set spine [expr {$spine - [overlap $box [$hard xMin] [$hard yMin] [$hard xMax] [$hard yMax]]}]
    }
  }
  dict set rows spine [expr {[dict get $rows spine] + $spine}]
  dict set rows channels [expr {[dict get $rows channels] + $rest - [overlap $box $spine_west 0 $spine_east $die_height]}]
}
set cells [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  lassign [$inst getLocation] x y
  set where [region_of $areas $x $y $spine_west $spine_east]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set before [expr {[dict exists $cells $where] ? [dict get $cells $where] : 0.0}]
  dict set cells $where [expr {$before + $area}]
}
set out [open $reports/utilization.txt w]
dict for {where row_area} $rows {
  set cell_area [expr {[dict exists $cells $where] ? [dict get $cells $where] : 0.0}]
  puts $out [format "%-12s cells %9.0f um2  rows %9.0f um2  utilization %5.1f %%" $where \
    [expr {$cell_area / $dbu2}] [expr {$row_area / $dbu2}] [expr {100 * $cell_area / $row_area}]]
}
close $out
