create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the PHY generates the word clock, so it is created on the macro's own output pin
create_clock -name wclk -period 20.0 [get_pins u_phy/WCLK]
set_clock_uncertainty -setup 0.24 [get_clocks wclk]
set_clock_uncertainty -hold 0.05 [get_clocks wclk]

# scan_en and scan_mode stay free here, so that hold repair also sees the shift paths and the clk branch of the
# word-clock mux
source [file join [file dirname [info script]] kdbf.ports.sdc]
source [file join [file dirname [info script]] kdbf.crossings.sdc]
