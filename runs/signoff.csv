name,figure,value
lpm_level,bench_latency_cycles,5
lpm_level,bench_peak_end_ns,52854
lpm_level,bench_peak_start_ns,18070
lpm_level,cell_area_um2,348358
lpm_level,core_area_um2,1.22263e+06
lpm_level,die_area_um2,1.22263e+06
lpm_level,excepted_endpoints,0
lpm_level,exceptions,6
lpm_level,hold_slack_ns,-0.042834
lpm_level,period_ns,8.695
lpm_level,power_mw,21.8104
lpm_level,setup_slack_ns,-1.34237
lpm_level,synth_cells,9976
lpm_level,timed_endpoints,24860
lpm_level,wire_length_um,1.59272e+06
