source flow/common/open.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set_extraction_rules_file $::env(PLATFORM_DIR)/rcx_patterns.rules
extract_parasitics
source flow/common/report.tcl
source flow/common/clock_report.tcl

write_verilog [file rootname $::env(DB_OUT)].v
source flow/common/save.tcl
