# the core clock's period: the specification's 8.0 ns, or a faster grade's where PERIOD gives it (doc/budgets.rst)
set core_period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the PHY generates the word clock, so it is created on the macro's own output pin
create_clock -name wclk -period 20.0 [get_pins u_phy/WCLK]
set_clock_uncertainty -setup 0.24 [get_clocks wclk]
set_clock_uncertainty -hold 0.05 [get_clocks wclk]

# the scan controls are held low in operation, which selects the PHY's word clock and the synchronized resets
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# scan_in reaches only scan data pins, which a low scan_en leaves unused, so it is held too. Otherwise the chain of
# word-clock flops would be timed from its clk port against wclk
set_case_analysis 0 [get_ports {scan_in[*]}]

source [file join [file dirname [info script]] kdbf.ports.sdc]
source [file join [file dirname [info script]] kdbf.crossings.sdc]
