name,figure,value
lpm_level,bench_latency_cycles,5
lpm_level,bench_peak_end_ns,52854
lpm_level,bench_peak_start_ns,18070
lpm_level,cell_area_um2,376091
lpm_level,core_area_um2,1.24397e+06
lpm_level,die_area_um2,1.24397e+06
lpm_level,excepted_endpoints,0
lpm_level,exceptions,6
lpm_level,hold_slack_ns,0.053922
lpm_level,period_ns,8.695
lpm_level,power_mw,22.1762
lpm_level,setup_slack_ns,0.117708
lpm_level,synth_cells,9976
lpm_level,timed_endpoints,25374
lpm_level,wire_length_um,1.66872e+06
lpm_top,bench_lookups_per_kcycle,1000
lpm_top,bench_rebuild_end_ns,171276
lpm_top,bench_rebuild_lookups_per_kcycle,981
lpm_top,bench_rebuild_start_ns,156954
lpm_top,cell_area_um2,398596
lpm_top,core_area_um2,6.30614e+06
lpm_top,die_area_um2,6.4675e+06
lpm_top,excepted_endpoints,4406
lpm_top,exceptions,30
lpm_top,hold_slack_ns,0.076954
lpm_top,max_delays_ns,58.695
lpm_top,period_ns,8.695
lpm_top,power_mw,130.374
lpm_top,setup_slack_ns,0.30329
lpm_top,synth_cells,18306
lpm_top,timed_endpoints,27191
lpm_top,wire_length_um,2.74356e+06
