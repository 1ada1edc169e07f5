source flow/common/open.tcl
source flow/common/extract.tcl

set reports $::env(REPORTS_DIR)/$::env(STAGE)
file mkdir $reports
report_worst_slack -max -digits 3 > $reports/setup_wns.txt
report_tns -digits 3 > $reports/setup_tns.txt
report_worst_slack -min -digits 3 > $reports/hold_wns.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded > $reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.txt
source flow/kdbf/clock_report.tcl

write_verilog [file rootname $::env(DB_OUT)].v
source flow/common/save.tcl
