source flow/common/open.tcl

# extracted parasitics reach the timer through a SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef [file rootname $::env(DB_OUT)].spef
read_spef [file rootname $::env(DB_OUT)].spef
source flow/common/report.tcl
source flow/common/clock_report.tcl

write_verilog [file rootname $::env(DB_OUT)].v
source flow/common/save.tcl
