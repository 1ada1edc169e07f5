set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_max_fanout 8 [current_design]

# drivers and loads
# the partition's timing views are written with PORT_DRIVERS=0 in the environment, because the clock driver would
# count into every arc of the views
if {![info exists ::env(PORT_DRIVERS)] || $::env(PORT_DRIVERS)} {
  set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X [get_ports {rst_n scan_en scan_mode scan_in[*] bw_* cfg_* cq_ready}]
}
set_load 0.020 [get_ports {scan_out[*] cq_valid cq_data[*] cq_beam[*] cq_last cq_seq[*] st_free st_idle}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# each port's budget is half the core clock's period, 4.0 ns at 8.0 ns and 3.75 ns at 7.5 ns, in every mode
# (doc/budgets.rst)
set budget [expr {([info exists ::env(PERIOD)] ? $::env(PERIOD) : 8.0) / 2.0}]

# beam writes and line control from the spine
set_input_delay {*}$outside -max $budget [get_ports {bw_* cfg_*}]
set_input_delay {*}$outside -min 0.0 [get_ports {bw_* cfg_*}]

# compressed samples to the merger
set_output_delay {*}$outside -max $budget [get_ports {cq_valid cq_data[*] cq_beam[*] cq_last cq_seq[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {cq_valid cq_data[*] cq_beam[*] cq_last cq_seq[*]}]
set_input_delay {*}$outside -max $budget [get_ports cq_ready]
set_input_delay {*}$outside -min 0.0 [get_ports cq_ready]

# buffer state to the decoder
set_output_delay {*}$outside -max $budget [get_ports {st_free st_idle}]
set_output_delay {*}$outside -min 0.0 [get_ports {st_free st_idle}]

# synchronized reset from the top
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $budget [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en scan_mode scan_in[*]}]
set_output_delay {*}$outside -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]
