set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports

report_worst_slack -max -digits 3 > $reports/setup_wns.txt
report_tns -digits 3 > $reports/setup_tns.txt
report_worst_slack -min -digits 3 > $reports/hold_wns.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt

# utilization: cells over the rows left after macros and halos, for the whole core and for
# the column east of the macros
set block [ord::get_db_block]
set column_west 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set column_west [expr {max($column_west, [[$inst getBBox] xMax])}]
  }
}
set column_west [expr {$column_west + [ord::microns_to_dbu $::env(MACRO_HALO)]}]

set row_area 0.0
set column_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set width [expr {double([$box xMax] - [$box xMin])}]
  set row_area [expr {$row_area + $width * [$box dy]}]
  set inside [expr {max(0.0, double([$box xMax] - max([$box xMin], $column_west)))}]
  set column_row_area [expr {$column_row_area + $inside * [$box dy]}]
}
set cell_area 0.0
set column_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[[$inst getBBox] xMin] >= $column_west} {
    set column_cell_area [expr {$column_cell_area + $area}]
  }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set utilization [open $reports/utilization.txt w]
puts $utilization [format "cell area %.0f um2" [expr {$cell_area / $dbu2}]]
puts $utilization [format "utilization %.1f %%" [expr {100 * $cell_area / $row_area}]]
puts $utilization [format "lane column utilization %.1f %%" [expr {100 * $column_cell_area / $column_row_area}]]
close $utilization
