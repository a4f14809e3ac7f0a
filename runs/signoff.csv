name,figure,value
amu,bench_beat_rate_pct,100
amu,bench_contended_latency_cycles,22
amu,bench_crossing_msg_rate_pct,97.4
amu,bench_four_context_beat_rate_pct,99.2
amu,bench_interleaved_beat_rate_pct,100
amu,bench_latency_cycles,11
amu,bench_msg_rate_pct,100
amu,bench_one_queue_mixed_beat_rate_pct,100
amu,bench_one_queue_msg_rate_pct,100
amu,bench_serial_beat_rate_pct,100
amu,bench_two_context_beat_rate_pct,100
amu,cell_area_um2,13705.3
amu,core_area_um2,76669.3
amu,die_area_um2,78572.3
amu,excepted_endpoints,16
amu,exceptions,4
amu,hold_slack_ns,0.008075
amu,max_delays_ns,0.5
amu,period_ns,1
amu,power_mw,205.95
amu,setup_slack_ns,0.038564
amu,synth_cells,59496
amu,timed_endpoints,78986
amu,wire_length_um,1.06938e+06
amu_b0,bench_beat_rate_pct,100
amu_b0,bench_contended_latency_cycles,22
amu_b0,bench_crossing_msg_rate_pct,97.4
amu_b0,bench_four_context_beat_rate_pct,99.2
amu_b0,bench_interleaved_beat_rate_pct,100
amu_b0,bench_latency_cycles,11
amu_b0,bench_msg_rate_pct,100
amu_b0,bench_one_queue_mixed_beat_rate_pct,100
amu_b0,bench_one_queue_msg_rate_pct,100
amu_b0,bench_serial_beat_rate_pct,100
amu_b0,bench_two_context_beat_rate_pct,100
amu_b0,cell_area_um2,13705.3
amu_b0,core_area_um2,76669.3
amu_b0,die_area_um2,78572.3
amu_b0,excepted_endpoints,16
amu_b0,exceptions,4
amu_b0,hold_slack_ns,0.00391
amu_b0,max_delays_ns,0.5
amu_b0,period_ns,1
amu_b0,power_mw,205.95
amu_b0,setup_slack_ns,0.038564
amu_b0,synth_cells,59496
amu_b0,timed_endpoints,78986
amu_b0,wire_length_um,1.06938e+06
