name,figure,value
kdbf,bench_compress_cycles,32854
kdbf,bench_latency_cycles,62
kdbf,cell_area_um2,816944
kdbf,core_area_um2,6.81983e+06
kdbf,die_area_um2,6.82013e+06
kdbf,excepted_endpoints,7724
kdbf,exceptions,19
kdbf,hold_slack_ns,0.114899
kdbf,max_delays_ns,8
kdbf,period_ns,8
kdbf,power_mw,183.952
kdbf,setup_slack_ns,0.647169
kdbf,synth_cells,28951
kdbf,timed_endpoints,44978
kdbf,wire_length_um,2.38313e+06
kdbf_part,bench_compress_cycles,32854
kdbf_part,bench_latency_cycles,62
kdbf_part,cell_area_um2,401331
kdbf_part,core_area_um2,1.35023e+06
kdbf_part,die_area_um2,1.36795e+06
kdbf_part,excepted_endpoints,0
kdbf_part,exceptions,3
kdbf_part,hold_slack_ns,0.107989
kdbf_part,period_ns,8
kdbf_part,power_mw,31.5467
kdbf_part,setup_slack_ns,0.324618
kdbf_part,synth_cells,23677
kdbf_part,timed_endpoints,12494
kdbf_part,wire_length_um,1.57674e+06
