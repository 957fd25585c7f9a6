name,figure,value
csum_engine,bench_long_frame_latency_cycles,42
csum_engine,bench_port_bytes_per_cycle,59.82
csum_engine,bench_result_latency_cycles,24
csum_engine,bench_single_context_1500_bytes_per_cycle,26.28
csum_engine,bench_single_context_64_bytes_per_cycle,5.33
csum_engine,bench_spread_140_line_rate_ratio,1.036
csum_engine,bench_spread_80_line_rate_ratio,1.019
csum_engine,bench_virus_context_access_rate,0.5
csum_engine,bench_virus_reorder_access_rate,1
csum_engine,bench_virus_staging_access_rate,0.5
csum_engine,cell_area_um2,7859.67
csum_engine,core_area_um2,27679.5
csum_engine,die_area_um2,28466.3
csum_engine,excepted_endpoints,8
csum_engine,exceptions,3
csum_engine,hold_slack_ns,0.005855
csum_engine,period_ns,0.941
csum_engine,power_mw,50.2434
csum_engine,setup_slack_ns,0.007182
csum_engine,synth_cells,51692
csum_engine,timed_endpoints,50918
csum_engine,wire_length_um,507763
marina_csum,bench_long_frame_latency_cycles,42
marina_csum,bench_port_bytes_per_cycle,59.82
marina_csum,bench_result_latency_cycles,24
marina_csum,bench_single_context_1500_bytes_per_cycle,26.28
marina_csum,bench_single_context_64_bytes_per_cycle,5.33
marina_csum,bench_spread_140_line_rate_ratio,1.036
marina_csum,bench_spread_80_line_rate_ratio,1.019
marina_csum,bench_virus_context_access_rate,0.5
marina_csum,bench_virus_reorder_access_rate,1
marina_csum,bench_virus_staging_access_rate,0.5
marina_csum,cell_area_um2,8317.03
marina_csum,core_area_um2,160560
marina_csum,die_area_um2,162400
marina_csum,excepted_endpoints,41
marina_csum,exceptions,6
marina_csum,hold_slack_ns,0.004179
marina_csum,period_ns,0.941
marina_csum,power_mw,279.867
marina_csum,setup_slack_ns,0.005087
marina_csum,synth_cells,26068
marina_csum,timed_endpoints,48961
marina_csum,wire_length_um,1.11671e+06
