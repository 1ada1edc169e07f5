source flow/common/open.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
write_timing_model -corner $corner -library_name $::env(DESIGN)_$corner \
  $views/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef $views/$::env(DESIGN).lef
}
