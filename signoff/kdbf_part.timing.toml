[timing]
max_fanout = 8

# port budgets, derived in doc/budgets.rst: half the core clock's period in mode func, 4.0 ns at 8.0 ns and 3.75 ns
# at 7.5 ns. Mode shift keeps the same delays on its clock of 40 ns, so there they are held to the faster grade's
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["bw_*", "cfg_*", "cq_ready", "rst_n", "scan_en", "scan_mode", "scan_in*"]
modes = ["func"]
input_pct = [0, 50]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["bw_*", "cfg_*", "cq_ready", "rst_n", "scan_en", "scan_mode", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.75]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["cq_valid", "cq_data", "cq_beam", "cq_last", "cq_seq", "st_free", "st_idle", "scan_out*"]
modes = ["func"]
output_pct = [0, 50]
load_ff = 20

[[timing.port]]
name = ["cq_valid", "cq_data", "cq_beam", "cq_last", "cq_seq", "st_free", "st_idle", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.75]
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after placement"
