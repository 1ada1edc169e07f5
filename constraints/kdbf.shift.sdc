create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# scan_mode is held high in test, which clocks the word-clock domain from clk and bypasses the reset synchronizers,
# and scan_en stays free so that both shift and capture are timed
set_case_analysis 1 [get_ports scan_mode]

# the mux leaves the PHY's word clock unused in test, so its pin is held still and needs no clock
set_case_analysis 0 [get_pins u_phy/WCLK]

source [file join [file dirname [info script]] kdbf.ports.sdc]
