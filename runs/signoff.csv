name,figure,value
amu,bench_beat_rate_pct,100
amu,bench_contended_latency_cycles,13
amu,bench_crossing_msg_rate_pct,83.4
amu,bench_four_context_beat_rate_pct,99.2
amu,bench_interleaved_beat_rate_pct,100
amu,bench_latency_cycles,13
amu,bench_msg_rate_pct,100
amu,bench_one_queue_mixed_beat_rate_pct,100
amu,bench_one_queue_msg_rate_pct,100
amu,bench_serial_beat_rate_pct,100
amu,bench_two_context_beat_rate_pct,100
amu,cell_area_um2,13292.8
amu,core_area_um2,75949.9
amu,die_area_um2,77844
amu,excepted_endpoints,16
amu,exceptions,4
amu,hold_slack_ns,0.006454
amu,max_delays_ns,0.5
amu,period_ns,1
amu,power_mw,203.304
amu,setup_slack_ns,0.016116
amu,synth_cells,59126
amu,timed_endpoints,74462
amu,wire_length_um,1.10747e+06
amu_b0,bench_beat_rate_pct,100
amu_b0,bench_contended_latency_cycles,13
amu_b0,bench_crossing_msg_rate_pct,83.4
amu_b0,bench_four_context_beat_rate_pct,99.2
amu_b0,bench_interleaved_beat_rate_pct,100
amu_b0,bench_latency_cycles,13
amu_b0,bench_msg_rate_pct,100
amu_b0,bench_one_queue_mixed_beat_rate_pct,100
amu_b0,bench_one_queue_msg_rate_pct,100
amu_b0,bench_serial_beat_rate_pct,100
amu_b0,bench_two_context_beat_rate_pct,100
amu_b0,cell_area_um2,13293.2
amu_b0,core_area_um2,75949.9
amu_b0,die_area_um2,77844
amu_b0,excepted_endpoints,16
amu_b0,exceptions,4
amu_b0,hold_slack_ns,0.004635
amu_b0,max_delays_ns,0.5
amu_b0,period_ns,1
amu_b0,power_mw,203.303
amu_b0,setup_slack_ns,0.016116
amu_b0,synth_cells,59126
amu_b0,timed_endpoints,74462
amu_b0,wire_length_um,1.1075e+06
