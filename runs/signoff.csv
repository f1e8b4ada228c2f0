name,figure,value
fru_tile,bench_cycles,17055
fru_tile,bench_workload_from_ns,336.7
fru_tile,bench_workload_to_ns,12493.4
fru_tile,cell_area_um2,3629.68
fru_tile,core_area_um2,5606.88
fru_tile,die_area_um2,5940.71
fru_tile,excepted_endpoints,0
fru_tile,exceptions,2
fru_tile,hold_slack_ns,0.008073
fru_tile,period_ns,0.7407
fru_tile,power_mw,6.73379
fru_tile,setup_slack_ns,0.021255
fru_tile,synth_cells,18621
fru_tile,timed_endpoints,17198
fru_tile,wire_length_um,191639
karshi_fru,bench_cycles,17083
karshi_fru,bench_latency_cycles_max,24
karshi_fru,bench_latency_cycles_min,24
karshi_fru,bench_latency_last_sample_max,49
karshi_fru,bench_latency_last_sample_min,24
karshi_fru,bench_pixels_per_cycle,2.991
karshi_fru,bench_stall_cycles,48
karshi_fru,bench_workload_from_ns,359
karshi_fru,bench_workload_to_ns,12517.9
karshi_fru,cell_area_um2,14510.3
karshi_fru,core_area_um2,130549
karshi_fru,die_area_um2,133828
karshi_fru,excepted_endpoints,1252
karshi_fru,exceptions,8
karshi_fru,hold_slack_ns,0.007646
karshi_fru,latency_spread_cycles,0
karshi_fru,max_delays_ns,0.7407
karshi_fru,period_ns,0.7407
karshi_fru,power_mw,388.167
karshi_fru,setup_slack_ns,0.007373
karshi_fru,synth_cells,65375
karshi_fru,timed_endpoints,95668
karshi_fru,wire_length_um,1.50253e+06
