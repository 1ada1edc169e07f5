# Kuressaare-DBF top level, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 40000                    # twice the 20,000-cell estimate of the top's own logic

[timing]
max_delay_ns = 8.0               # word-clock crossings, PHY lock and reset

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                  # 125 MHz core clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "wclk"
modes = ["func"]
period_ns = 20.0                 # 50 MHz PHY word clock, asynchronous to clk
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz scan shift
uncertainty_ns = [0.05, 0.24]

[[timing.port]]
name = "desc_*"                  # west, from the abutting timing controller
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "out_*"                   # east, across a channel to the data-out block
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[limits]
ir_drop_pct = 2.0                # AVDD, and the top's share of the 3% VDD drop

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[goal]]
figure = "die_area_um2"          # the SoC's reservation, PHY included
max = 7000000

[[goal]]
figure = "bench_compress_cycles" # four lanes compress a partition's lines in 32,768 cycles
max = 33500

[[goal]]
figure = "bench_latency_cycles"  # last element's PHY word to last steered beam written
max = 100
