# the core clock's period: the specification's 8.0 ns, or a faster grade's where PERIOD gives it (doc/budgets.rst)
set core_period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the scan controls are held low in operation, which closes the scan path at every flop
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source [file join [file dirname [info script]] kdbf_part.ports.sdc]
