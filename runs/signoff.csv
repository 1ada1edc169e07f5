name,figure,value
kdbf-125,bench_compress_cycles,32854
kdbf-125,bench_latency_cycles,62
kdbf-125,cell_area_um2,822466
kdbf-125,core_area_um2,6.81983e+06
kdbf-125,die_area_um2,6.82013e+06
kdbf-125,excepted_endpoints,7728
kdbf-125,exceptions,19
kdbf-125,hold_slack_ns,0.058535
kdbf-125,max_delays_ns,8
kdbf-125,period_ns,8
kdbf-125,power_mw,184.266
kdbf-125,setup_slack_ns,0.796098
kdbf-125,synth_cells,28787
kdbf-125,timed_endpoints,44985
kdbf-125,wire_length_um,2.46663e+06
kdbf-133,cell_area_um2,822466
kdbf-133,core_area_um2,6.81983e+06
kdbf-133,die_area_um2,6.82013e+06
kdbf-133,excepted_endpoints,7728
kdbf-133,exceptions,19
kdbf-133,hold_slack_ns,0.058535
kdbf-133,max_delays_ns,15.5
kdbf-133,period_ns,7.5
kdbf-133,setup_slack_ns,0.296098
kdbf-133,synth_cells,28787
kdbf-133,timed_endpoints,44985
kdbf-133,wire_length_um,2.46663e+06
kdbf_part-125,bench_compress_cycles,32854
kdbf_part-125,bench_latency_cycles,62
kdbf_part-125,cell_area_um2,402746
kdbf_part-125,core_area_um2,1.35023e+06
kdbf_part-125,die_area_um2,1.36795e+06
kdbf_part-125,excepted_endpoints,0
kdbf_part-125,exceptions,3
kdbf_part-125,hold_slack_ns,0.107628
kdbf_part-125,period_ns,8
kdbf_part-125,power_mw,31.6002
kdbf_part-125,setup_slack_ns,0.592621
kdbf_part-125,synth_cells,24213
kdbf_part-125,timed_endpoints,12494
kdbf_part-125,wire_length_um,1.56044e+06
kdbf_part-133,cell_area_um2,402746
kdbf_part-133,core_area_um2,1.35023e+06
kdbf_part-133,die_area_um2,1.36795e+06
kdbf_part-133,excepted_endpoints,0
kdbf_part-133,exceptions,3
kdbf_part-133,hold_slack_ns,0.107628
kdbf_part-133,period_ns,7.5
kdbf_part-133,setup_slack_ns,0.092621
kdbf_part-133,synth_cells,24213
kdbf_part-133,timed_endpoints,12494
kdbf_part-133,wire_length_um,1.56044e+06
