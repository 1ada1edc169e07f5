# Kuressaare-DBF partition, from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                    # twice the 26,000-cell estimate of one partition

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.0                  # 125 MHz core clock
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                 # 25 MHz scan shift
uncertainty_ns = [0.05, 0.24]

[limits]
ir_drop_pct = 1.0                # the partition's share of the 3% VDD drop

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[goal]]
figure = "die_area_um2"          # partition outline of 1,255 x 1,090 um, from 62% utilization
max = 1368000
