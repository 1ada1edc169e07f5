# the bounds are one core clock period, 8.0 ns or the faster grade's (doc/budgets.rst)
set bound [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.0}]

# the write pointers are Gray coded and taken in by two-flop synchronizers, so only their skew is bounded
set_max_delay $bound -ignore_clock_latency -from [get_clocks wclk] -to [get_cells {g_lane*u_write_pointer_sync.first*}]
set_false_path -hold -from [get_clocks wclk] -to [get_cells {g_lane*u_write_pointer_sync.first*}]

# the read pointers are Gray coded and taken in by two-flop synchronizers, so only their skew is bounded
set_max_delay $bound -ignore_clock_latency -through [get_pins {g_lane*u_read_pointer_sync.first*/D}] -to [get_clocks wclk]
set_false_path -hold -through [get_pins {g_lane*u_read_pointer_sync.first*/D}] -to [get_clocks wclk]

# a FIFO entry is read only after the synchronized write pointer has passed it, when it has been stable for a core
# cycle. Its paths into clk, through the deskew and into the read pointers, are only bounded
set_max_delay $bound -ignore_clock_latency -from [get_cells {g_lane*.u_lane_rx.g_entry*.value*}] -to [get_clocks clk]
set_false_path -hold -from [get_cells {g_lane*.u_lane_rx.g_entry*.value*}] -to [get_clocks clk]

# LOCK changes on the word clock and is taken in by a two-flop synchronizer, so its path is only bounded
set_max_delay $bound -ignore_clock_latency -from [get_clocks wclk] -to [get_cells {u_phy_ctrl.u_lock_sync.first*}]
set_false_path -hold -from [get_clocks wclk] -to [get_cells {u_phy_ctrl.u_lock_sync.first*}]

# the link reset request asserts the word-clock reset asynchronously and is released through its synchronizer, so
# its path is only bounded
set_max_delay $bound -ignore_clock_latency -from [get_cells {u_phy_ctrl.wclk_reset_request*}] -to [get_clocks wclk]
set_false_path -hold -from [get_cells {u_phy_ctrl.wclk_reset_request*}] -to [get_clocks wclk]

# the word-clock flops shift only in test, on clk through the mux. In operation their chain's scan_out is launched
# by wclk and only bounded
set_max_delay $bound -ignore_clock_latency -from [get_clocks wclk] -to [get_ports {scan_out[*]}]
set_false_path -hold -from [get_clocks wclk] -to [get_ports {scan_out[*]}]
