# the spliced layout of the ECO: its antennas, the touched paths on the new wires, and the stage's database
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(ECO_SPLICED_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

set reports $::env(REPORTS_DIR)/$::env(STAGE)
check_antennas -report_file $::env(REPORTS_DIR)/antenna.rpt

source flow/kdbf/eco_slack.tcl
set list [open $reports/touched_nets.txt]
gets $list register
gets $list names
close $list
set list [open $reports/nets_changed.txt]
while {[gets $list line] >= 0} {
  lassign $line name kind
  if {$kind eq "new"} {
    lappend names $name
  }
}
close $list
source flow/common/extract.tcl
touched_slack $reports/slack_after.txt $names $register
source flow/common/save.tcl
