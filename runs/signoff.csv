name,figure,value
kdbf,bench_compress_cycles,32854
kdbf,bench_latency_cycles,59
kdbf,cell_area_um2,788614
kdbf,core_area_um2,6.9677e+06
kdbf,die_area_um2,6.97063e+06
kdbf,excepted_endpoints,7724
kdbf,exceptions,19
kdbf,hold_slack_ns,0.097685
kdbf,max_delays_ns,8
kdbf,period_ns,8
kdbf,power_mw,193.448
kdbf,setup_slack_ns,0.625382
kdbf,synth_cells,27744
kdbf,timed_endpoints,44972
kdbf,wire_length_um,2.32408e+06
kdbf_part,bench_compress_cycles,32854
kdbf_part,bench_latency_cycles,59
kdbf_part,cell_area_um2,397201
kdbf_part,core_area_um2,1.39114e+06
kdbf_part,die_area_um2,1.4098e+06
kdbf_part,excepted_endpoints,0
kdbf_part,exceptions,3
kdbf_part,hold_slack_ns,0.115207
kdbf_part,period_ns,8
kdbf_part,power_mw,34.2506
kdbf_part,setup_slack_ns,0.222562
kdbf_part,synth_cells,23662
kdbf_part,timed_endpoints,12141
kdbf_part,wire_length_um,1.3578e+06
