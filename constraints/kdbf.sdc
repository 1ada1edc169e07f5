# the core clock's period: the specification's 8.0 ns, or a faster grade's where PERIOD gives it (doc/budgets.rst)
set core_period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.0}]
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# the PHY generates the word clock, so it is created on the macro's own output pin
create_clock -name wclk -period 20.0 [get_pins u_phy/WCLK]
set_clock_uncertainty -setup 0.24 [get_clocks wclk]
set_clock_uncertainty -hold 0.05 [get_clocks wclk]

# clk as the word-clock mux passes it in test. It is created on the mux input, because two clocks created on the
# output stop the tree builder
create_generated_clock -name wclk_test -source [get_ports clk] -master_clock clk -combinational \
  [get_pins u_wclk_mux.u_cell/A1]
set_clock_uncertainty -setup 0.24 [get_clocks wclk_test]
set_clock_uncertainty -hold 0.05 [get_clocks wclk_test]

# wclk and clk never pass the mux together, so no word-clock flop launches on one and captures on the other
set_clock_groups -physically_exclusive -group wclk -group wclk_test

# scan_mode is left free only to let both clocks through the mux. It is static in each mode, and its own paths, the
# reset synchronizers' bypass among them, are not timed
set_false_path -from [get_ports scan_mode]

# scan_en and scan_in are left free for hold repair of the shift paths. Neither is used while wclk runs, because the
# word-clock flops shift only in test, on clk through the mux
set_false_path -from [get_ports {scan_en scan_in[*]}] -to [get_clocks wclk]

# scan_mode masks the link reset request in test, and the request never reaches the word-clock reset on clk
set_false_path -from [get_cells {u_phy_ctrl.wclk_reset_request*}] -to [get_clocks wclk_test]

source [file join [file dirname [info script]] kdbf.ports.sdc]
source [file join [file dirname [info script]] kdbf.crossings.sdc]
