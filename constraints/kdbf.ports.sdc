set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n scan_en scan_mode scan_in[*] desc_data[*] desc_valid out_ready}]
set_load 0.010 [get_ports desc_ready]
set_load 0.020 [get_ports {out_data[*] out_tag[*] out_valid scan_out[*]}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# the controller and the data-out block clock their registers at 5.1 ns, up to 0.5 ns after the mean arrival that
# the delays count from. Their words therefore leave later and are taken later, which costs the inputs setup and the
# outputs hold, and the offset is added to both at every corner
set neighbours 0.50

# descriptor stream from the timing controller
set_input_delay {*}$outside -max [expr {3.2 + $neighbours}] [get_ports {desc_data[*] desc_valid}]
set_input_delay {*}$outside -min 0.0 [get_ports {desc_data[*] desc_valid}]
set_output_delay {*}$outside -max 3.2 [get_ports desc_ready]
set_output_delay {*}$outside -min [expr {-$neighbours}] [get_ports desc_ready]

# output stream to the data-out block
set_output_delay {*}$outside -max 4.0 [get_ports {out_data[*] out_tag[*] out_valid}]
set_output_delay {*}$outside -min [expr {-$neighbours}] [get_ports {out_data[*] out_tag[*] out_valid}]
set_input_delay {*}$outside -max [expr {4.0 + $neighbours}] [get_ports out_ready]
set_input_delay {*}$outside -min 0.0 [get_ports out_ready]

# scan
set_input_delay {*}$outside -max 2.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max 2.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# rst_n is asserted asynchronously and released through a synchronizer in each domain, so its paths are only bounded
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
