source flow/common/open.tcl

source flow/common/extract.tcl
source flow/common/report.tcl
source flow/common/clock_report.tcl

write_verilog [file rootname $::env(DB_OUT)].v
source flow/common/save.tcl
