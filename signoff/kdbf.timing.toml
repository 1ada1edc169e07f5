[timing]
max_fanout = 8

# port budgets beside the specification's, derived in doc/budgets.rst
[[timing.port]]
name = ["clk"]
driver = "sg13g2_buf_8"

[[timing.port]]
name = ["rst_n"]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_en", "scan_mode", "scan_in"]
input_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 2.0]
load_ff = 20

[[timing.port]]
name = ["desc_*"]
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = ["out_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.analog_port]]
name = ["phy_rx_p", "phy_rx_n"]
reason = "link pads wired straight to the PHY's analog receiver inputs"

# crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.write_gray"]
reason = "Gray-coded FIFO write pointer, taken into clk by a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane*.u_lane_rx.read_gray"]
reason = "Gray-coded FIFO read pointer, taken into wclk by a two-flop synchronizer"

[[crossing]]
scheme = "other"
from = ["g_lane*.u_lane_rx.g_entry*.value"]
to = ["scan_out[27]"]
reason = "the word-clock scan chain ends on a FIFO entry; scan_out[27] carries it only in mode shift, where scan_mode clocks the chain from clk, and it is held by the tester in func"

[[crossing]]
scheme = "qualified"
from = ["g_lane*.u_lane_rx.g_entry*.value"]
reason = "FIFO words, read only once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released into each domain by its own reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_phy_ctrl.wclk_reset_request"]
modes = ["func"]
reason = "the link reset request from clk is released into wclk by the word-clock reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds rst_n still while clk runs"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top's twelve chains are stitched after placement"
