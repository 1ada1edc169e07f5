create_clock -name clk -period 8.0 [get_ports clk]
set_clock_uncertainty -setup 0.24 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# operation
set_case_analysis 0 [get_ports {scan_en scan_mode scan_in[*]}]

# the views are written without driving cells, so the ports switch ideally here too
set_load 0.010 [get_ports desc_ready]
set_load 0.020 [get_ports {out_data[*] out_tag[*] out_valid scan_out[*]}]

# port delays from the clock edge at the clk port; the block's tree is inside the arcs of its views
set_input_delay -clock clk -max 3.2 [get_ports {desc_data[*] desc_valid}]
set_input_delay -clock clk -min 0.0 [get_ports {desc_data[*] desc_valid}]
set_output_delay -clock clk -max 3.2 [get_ports desc_ready]
set_output_delay -clock clk -min 0.0 [get_ports desc_ready]
set_output_delay -clock clk -max 4.0 [get_ports {out_data[*] out_tag[*] out_valid}]
set_output_delay -clock clk -min 0.0 [get_ports {out_data[*] out_tag[*] out_valid}]
set_input_delay -clock clk -max 4.0 [get_ports out_ready]
set_input_delay -clock clk -min 0.0 [get_ports out_ready]
