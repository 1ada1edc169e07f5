create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_mode is held high in test, and scan_en stays free so that both shift and capture are timed
set_case_analysis 1 [get_ports scan_mode]

source [file join [file dirname [info script]] kdbf_part.ports.sdc]
