name,figure,value
hlb,bench_full_in_cycles_per_header,4
hlb,bench_full_out_cycles_per_header,4
hlb,bench_heavy_in_cycles_per_header,5.689
hlb,bench_heavy_out_cycles_per_header,5.486
hlb,bench_in_cycles_per_header,4
hlb,bench_out_cycles_per_header,4
hlb,bench_read_latency_cycles,5
hlb,bench_release_latency_cycles,4
hlb,cell_area_um2,9443.17
hlb,core_area_um2,42932.9
hlb,die_area_um2,44752.4
hlb,excepted_endpoints,316
hlb,exceptions,12
hlb,hold_slack_ns,0.008684
hlb,max_delays_ns,1.176
hlb,period_ns,1.176
hlb,power_mw,98.2165
hlb,setup_slack_ns,0.059323
hlb,synth_cells,47439
hlb,timed_endpoints,57250
hlb,wire_length_um,1.03941e+06
hlb_1g,bench_full_in_cycles_per_header,4
hlb_1g,bench_full_out_cycles_per_header,4
hlb_1g,bench_heavy_in_cycles_per_header,5.666
hlb_1g,bench_heavy_out_cycles_per_header,5.47
hlb_1g,bench_hold255_full_out_cycles_per_header,10
hlb_1g,bench_in_cycles_per_header,4
hlb_1g,bench_out_cycles_per_header,4
hlb_1g,bench_read_latency_cycles,5
hlb_1g,bench_release_latency_cycles,4
hlb_1g,bench_seeds_worst_full_in_cycles_per_header,4
hlb_1g,bench_seeds_worst_full_out_cycles_per_header,4
hlb_1g,bench_seeds_worst_in_cycles_per_header,4
hlb_1g,bench_seeds_worst_out_cycles_per_header,4
hlb_1g,cell_area_um2,9579.22
hlb_1g,core_area_um2,42932.9
hlb_1g,die_area_um2,44752.4
hlb_1g,excepted_endpoints,384
hlb_1g,exceptions,12
hlb_1g,hold_slack_ns,0.009148
hlb_1g,max_delays_ns,1
hlb_1g,period_ns,1
hlb_1g,power_mw,114.043
hlb_1g,setup_slack_ns,0.062655
hlb_1g,synth_cells,46917
hlb_1g,timed_endpoints,57892
hlb_1g,wire_length_um,1.07546e+06
hlb_1g_lp,bench_full_in_cycles_per_header,4
hlb_1g_lp,bench_full_out_cycles_per_header,4
hlb_1g_lp,bench_heavy_in_cycles_per_header,5.666
hlb_1g_lp,bench_heavy_out_cycles_per_header,5.47
hlb_1g_lp,bench_hold255_full_out_cycles_per_header,10
hlb_1g_lp,bench_in_cycles_per_header,4
hlb_1g_lp,bench_out_cycles_per_header,4
hlb_1g_lp,bench_read_latency_cycles,5
hlb_1g_lp,bench_release_latency_cycles,4
hlb_1g_lp,bench_seeds_worst_full_in_cycles_per_header,4
hlb_1g_lp,bench_seeds_worst_full_out_cycles_per_header,4
hlb_1g_lp,bench_seeds_worst_in_cycles_per_header,4
hlb_1g_lp,bench_seeds_worst_out_cycles_per_header,4
hlb_1g_lp,cell_area_um2,8952.24
hlb_1g_lp,cell_power_mw,28.161
hlb_1g_lp,core_area_um2,42932.9
hlb_1g_lp,die_area_um2,44752.4
hlb_1g_lp,excepted_endpoints,384
hlb_1g_lp,exceptions,12
hlb_1g_lp,hold_slack_ns,0.001137
hlb_1g_lp,max_delays_ns,1
hlb_1g_lp,period_ns,1
hlb_1g_lp,power_mw,88.5095
hlb_1g_lp,setup_slack_ns,0.001902
hlb_1g_lp,synth_cells,46496
hlb_1g_lp,timed_endpoints,57962
hlb_1g_lp,wire_length_um,1.08506e+06
hlb_compact,bench_full_in_cycles_per_header,4
hlb_compact,bench_full_out_cycles_per_header,4
hlb_compact,bench_heavy_in_cycles_per_header,5.666
hlb_compact,bench_heavy_out_cycles_per_header,5.47
hlb_compact,bench_hold255_full_out_cycles_per_header,10
hlb_compact,bench_in_cycles_per_header,4
hlb_compact,bench_out_cycles_per_header,4
hlb_compact,bench_read_latency_cycles,5
hlb_compact,bench_release_latency_cycles,4
hlb_compact,bench_seeds_worst_full_in_cycles_per_header,4
hlb_compact,bench_seeds_worst_full_out_cycles_per_header,4
hlb_compact,bench_seeds_worst_in_cycles_per_header,4
hlb_compact,bench_seeds_worst_out_cycles_per_header,4
hlb_compact,cell_area_um2,9155.86
hlb_compact,cell_power_mw,29.9487
hlb_compact,core_area_um2,36027.8
hlb_compact,die_area_um2,37698
hlb_compact,die_aspect,1.2625
hlb_compact,excepted_endpoints,384
hlb_compact,exceptions,12
hlb_compact,hold_slack_ns,0.002614
hlb_compact,max_delays_ns,1
hlb_compact,period_ns,1
hlb_compact,power_mw,90.2276
hlb_compact,setup_slack_ns,0.026508
hlb_compact,synth_cells,46496
hlb_compact,timed_endpoints,57962
hlb_compact,wire_length_um,1.04172e+06
hlb_eco,bench_full_in_cycles_per_header,4
hlb_eco,bench_full_out_cycles_per_header,4
hlb_eco,bench_heavy_in_cycles_per_header,5.644
hlb_eco,bench_heavy_out_cycles_per_header,5.515
hlb_eco,bench_hold255_full_out_cycles_per_header,10
hlb_eco,bench_in_cycles_per_header,4
hlb_eco,bench_out_cycles_per_header,4
hlb_eco,bench_read_latency_cycles,5
hlb_eco,bench_release_latency_cycles,4
hlb_eco,bench_seeds_worst_full_in_cycles_per_header,4
hlb_eco,bench_seeds_worst_full_out_cycles_per_header,4
hlb_eco,bench_seeds_worst_in_cycles_per_header,4
hlb_eco,bench_seeds_worst_out_cycles_per_header,4
hlb_eco,cell_area_um2,9462.06
hlb_eco,core_area_um2,42932.9
hlb_eco,die_area_um2,44752.4
hlb_eco,excepted_endpoints,384
hlb_eco,exceptions,12
hlb_eco,hold_slack_ns,0.010037
hlb_eco,max_delays_ns,1.176
hlb_eco,period_ns,1.176
hlb_eco,power_mw,97.5057
hlb_eco,setup_slack_ns,0.059617
hlb_eco,synth_cells,47481
hlb_eco,timed_endpoints,57352
hlb_eco,wire_length_um,1.04368e+06
hlb_metal,bench_full_in_cycles_per_header,4
hlb_metal,bench_full_out_cycles_per_header,4
hlb_metal,bench_heavy_in_cycles_per_header,5.644
hlb_metal,bench_heavy_out_cycles_per_header,5.515
hlb_metal,bench_hold255_full_out_cycles_per_header,10
hlb_metal,bench_in_cycles_per_header,4
hlb_metal,bench_out_cycles_per_header,4
hlb_metal,bench_read_latency_cycles,5
hlb_metal,bench_release_latency_cycles,4
hlb_metal,bench_seeds_worst_full_in_cycles_per_header,4
hlb_metal,bench_seeds_worst_full_out_cycles_per_header,4
hlb_metal,bench_seeds_worst_in_cycles_per_header,4
hlb_metal,bench_seeds_worst_out_cycles_per_header,4
hlb_metal,cell_area_um2,9460.63
hlb_metal,core_area_um2,42932.9
hlb_metal,die_area_um2,44752.4
hlb_metal,excepted_endpoints,384
hlb_metal,exceptions,12
hlb_metal,hold_slack_ns,0.008684
hlb_metal,max_delays_ns,1.176
hlb_metal,period_ns,1.176
hlb_metal,power_mw,97.505
hlb_metal,setup_slack_ns,0.059534
hlb_metal,synth_cells,47478
hlb_metal,timed_endpoints,57356
hlb_metal,wire_length_um,1.04375e+06
