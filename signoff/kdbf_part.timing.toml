[[mode]]
name = "func"
sdc = ["constraints/kdbf_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kdbf_part.shift.sdc"]

[timing]
max_fanout = 8

# port budgets, derived in doc/budgets.rst
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["bw_*", "cfg_*", "cq_ready", "rst_n", "scan_en", "scan_mode", "scan_in*"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["cq_valid", "cq_data", "cq_beam", "cq_last", "cq_seq", "st_free", "st_idle", "scan_out*"]
output_ns = [0.0, 4.0]
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the four chains are stitched after placement"
