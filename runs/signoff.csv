name,figure,value
dsu_tile,bench_b16_latency_cycles,21
dsu_tile,bench_b32_latency_cycles,28
dsu_tile,bench_b64_latency_cycles,42
dsu_tile,bench_b64_results_per_cycle,1.654
dsu_tile,bench_settings_update_ns,40.1
dsu_tile,cell_area_um2,3122.48
dsu_tile,core_area_um2,5758.28
dsu_tile,die_area_um2,6009.29
dsu_tile,excepted_endpoints,0
dsu_tile,exceptions,2
dsu_tile,hold_slack_ns,0.009247
dsu_tile,period_ns,1.111
dsu_tile,power_mw,5.02549
dsu_tile,setup_slack_ns,0.080943
dsu_tile,synth_cells,17151
dsu_tile,timed_endpoints,16098
dsu_tile,wire_length_um,122072
dsu_tile_1ghz,bench_b16_latency_cycles,21
dsu_tile_1ghz,bench_b32_latency_cycles,28
dsu_tile_1ghz,bench_b64_latency_cycles,42
dsu_tile_1ghz,bench_b64_results_per_cycle,1.654
dsu_tile_1ghz,bench_b64_single_issue_results_per_cycle,1
dsu_tile_1ghz,bench_settings_update_ns,40.1
dsu_tile_1ghz,cell_area_um2,3132.72
dsu_tile_1ghz,core_area_um2,5758.28
dsu_tile_1ghz,die_area_um2,6009.29
dsu_tile_1ghz,excepted_endpoints,0
dsu_tile_1ghz,exceptions,2
dsu_tile_1ghz,hold_slack_ns,0.00926
dsu_tile_1ghz,period_ns,1
dsu_tile_1ghz,power_mw,6.0705
dsu_tile_1ghz,setup_slack_ns,0.038113
dsu_tile_1ghz,synth_cells,17221
dsu_tile_1ghz,timed_endpoints,16098
dsu_tile_1ghz,wire_length_um,126437
vaquita_dsu,bench_b16_latency_cycles,21
vaquita_dsu,bench_b32_latency_cycles,28
vaquita_dsu,bench_b64_latency_cycles,42
vaquita_dsu,bench_b64_results_per_cycle,1.654
vaquita_dsu,bench_settings_update_ns,40.1
vaquita_dsu,cell_area_um2,7832.29
vaquita_dsu,core_area_um2,102195
vaquita_dsu,die_area_um2,102195
vaquita_dsu,excepted_endpoints,176
vaquita_dsu,exceptions,6
vaquita_dsu,hold_slack_ns,0.011132
vaquita_dsu,max_delays_ns,1.111
vaquita_dsu,period_ns,1.111
vaquita_dsu,power_mw,116.504
vaquita_dsu,setup_slack_ns,0.116562
vaquita_dsu,synth_cells,29909
vaquita_dsu,timed_endpoints,58956
vaquita_dsu,wire_length_um,824718
vaquita_dsu_1ghz,bench_b16_latency_cycles,21
vaquita_dsu_1ghz,bench_b32_latency_cycles,28
vaquita_dsu_1ghz,bench_b64_latency_cycles,42
vaquita_dsu_1ghz,bench_b64_results_per_cycle,1.654
vaquita_dsu_1ghz,bench_b64_single_issue_results_per_cycle,1
vaquita_dsu_1ghz,bench_settings_update_ns,40.1
vaquita_dsu_1ghz,cell_area_um2,7938.04
vaquita_dsu_1ghz,core_area_um2,102195
vaquita_dsu_1ghz,die_area_um2,102195
vaquita_dsu_1ghz,excepted_endpoints,180
vaquita_dsu_1ghz,exceptions,6
vaquita_dsu_1ghz,hold_slack_ns,0.010963
vaquita_dsu_1ghz,max_delays_ns,1
vaquita_dsu_1ghz,period_ns,1
vaquita_dsu_1ghz,power_mw,132.484
vaquita_dsu_1ghz,setup_slack_ns,0.060504
vaquita_dsu_1ghz,synth_cells,29771
vaquita_dsu_1ghz,timed_endpoints,58968
vaquita_dsu_1ghz,wire_length_um,808833
vaquita_dsu_1ghz_eco,bench_b16_latency_cycles,21
vaquita_dsu_1ghz_eco,bench_b32_latency_cycles,28
vaquita_dsu_1ghz_eco,bench_b64_latency_cycles,42
vaquita_dsu_1ghz_eco,bench_b64_results_per_cycle,1.655
vaquita_dsu_1ghz_eco,bench_b64_single_issue_results_per_cycle,1
vaquita_dsu_1ghz_eco,bench_settings_update_ns,40.1
vaquita_dsu_1ghz_eco,cell_area_um2,7850.43
vaquita_dsu_1ghz_eco,core_area_um2,102195
vaquita_dsu_1ghz_eco,die_area_um2,102195
vaquita_dsu_1ghz_eco,excepted_endpoints,180
vaquita_dsu_1ghz_eco,exceptions,6
vaquita_dsu_1ghz_eco,hold_slack_ns,0.007563
vaquita_dsu_1ghz_eco,max_delays_ns,1
vaquita_dsu_1ghz_eco,period_ns,1
vaquita_dsu_1ghz_eco,power_mw,131.028
vaquita_dsu_1ghz_eco,setup_slack_ns,0.060146
vaquita_dsu_1ghz_eco,synth_cells,29715
vaquita_dsu_1ghz_eco,timed_endpoints,58958
vaquita_dsu_1ghz_eco,wire_length_um,799798
vaquita_dsu_eco,bench_b16_latency_cycles,21
vaquita_dsu_eco,bench_b32_latency_cycles,28
vaquita_dsu_eco,bench_b64_latency_cycles,42
vaquita_dsu_eco,bench_b64_results_per_cycle,1.655
vaquita_dsu_eco,bench_settings_update_ns,40.1
vaquita_dsu_eco,cell_area_um2,7916.42
vaquita_dsu_eco,core_area_um2,102195
vaquita_dsu_eco,die_area_um2,102195
vaquita_dsu_eco,excepted_endpoints,176
vaquita_dsu_eco,exceptions,6
vaquita_dsu_eco,hold_slack_ns,0.011717
vaquita_dsu_eco,max_delays_ns,1.111
vaquita_dsu_eco,period_ns,1.111
vaquita_dsu_eco,power_mw,115.961
vaquita_dsu_eco,setup_slack_ns,0.113582
vaquita_dsu_eco,synth_cells,29964
vaquita_dsu_eco,timed_endpoints,58952
vaquita_dsu_eco,wire_length_um,835773
