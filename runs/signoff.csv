name,figure,value
kdbf,bench_compress_cycles,32854
kdbf,bench_latency_cycles,62
kdbf,cell_area_um2,812846
kdbf,core_area_um2,6.81983e+06
kdbf,die_area_um2,6.82013e+06
kdbf,excepted_endpoints,7722
kdbf,exceptions,19
kdbf,hold_slack_ns,0.074519
kdbf,max_delays_ns,8
kdbf,period_ns,8
kdbf,power_mw,202.518
kdbf,setup_slack_ns,0.577953
kdbf,synth_cells,27807
kdbf,timed_endpoints,44971
kdbf,wire_length_um,2.44865e+06
kdbf-eco,bench_compress_cycles,32854
kdbf-eco,bench_latency_cycles,62
kdbf-eco,cell_area_um2,812846
kdbf-eco,core_area_um2,6.81983e+06
kdbf-eco,die_area_um2,6.82013e+06
kdbf-eco,excepted_endpoints,7724
kdbf-eco,exceptions,19
kdbf-eco,hold_slack_ns,0.074517
kdbf-eco,max_delays_ns,8
kdbf-eco,period_ns,8
kdbf-eco,power_mw,202.518
kdbf-eco,setup_slack_ns,0.577956
kdbf-eco,synth_cells,27687
kdbf-eco,timed_endpoints,44978
kdbf-eco,wire_length_um,2.44986e+06
kdbf_part,bench_compress_cycles,32854
kdbf_part,bench_latency_cycles,62
kdbf_part,cell_area_um2,400050
kdbf_part,core_area_um2,1.35023e+06
kdbf_part,die_area_um2,1.36795e+06
kdbf_part,excepted_endpoints,0
kdbf_part,exceptions,3
kdbf_part,hold_slack_ns,0.114338
kdbf_part,period_ns,8
kdbf_part,power_mw,36.1424
kdbf_part,setup_slack_ns,0.33612
kdbf_part,synth_cells,23677
kdbf_part,timed_endpoints,12141
kdbf_part,wire_length_um,1.54735e+06
