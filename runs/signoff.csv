name,figure,value
amu,bench_beat_rate_pct,100
amu,bench_contended_latency_cycles,22
amu,bench_crossing_msg_rate_pct,97.4
amu,bench_four_context_beat_rate_pct,99.8
amu,bench_interleaved_beat_rate_pct,100
amu,bench_latency_cycles,11
amu,bench_msg_rate_pct,100
amu,bench_one_beat_mix_contended_latency_cycles,25
amu,bench_one_beat_mix_four_contexts_in_turn_msg_rate_pct,99.3
amu,bench_one_beat_mix_four_contexts_random_msg_rate_pct,99
amu,bench_one_beat_mix_msg_rate_pct,98.8
amu,bench_one_beat_mix_one_context_in_turn_msg_rate_pct,98.9
amu,bench_one_beat_mix_one_context_random_msg_rate_pct,98.8
amu,bench_one_beat_mix_two_contexts_in_turn_msg_rate_pct,99.1
amu,bench_one_beat_mix_two_contexts_random_msg_rate_pct,99.2
amu,bench_one_queue_mixed_beat_rate_pct,100
amu,bench_one_queue_msg_rate_pct,100
amu,bench_serial_beat_rate_pct,100
amu,bench_two_context_beat_rate_pct,100
amu,cell_area_um2,13767.7
amu,core_area_um2,76704.8
amu,die_area_um2,78608.2
amu,excepted_endpoints,16
amu,exceptions,4
amu,hold_slack_ns,0.008832
amu,max_delays_ns,0.5
amu,period_ns,1
amu,power_mw,205.76
amu,setup_slack_ns,0.034006
amu,synth_cells,59568
amu,timed_endpoints,79246
amu,wire_length_um,1.05258e+06
amu_b0,bench_beat_rate_pct,100
amu_b0,bench_contended_latency_cycles,22
amu_b0,bench_crossing_msg_rate_pct,97.4
amu_b0,bench_four_context_beat_rate_pct,99.8
amu_b0,bench_interleaved_beat_rate_pct,100
amu_b0,bench_latency_cycles,11
amu_b0,bench_msg_rate_pct,100
amu_b0,bench_one_beat_mix_contended_latency_cycles,25
amu_b0,bench_one_beat_mix_four_contexts_in_turn_msg_rate_pct,99.3
amu_b0,bench_one_beat_mix_four_contexts_random_msg_rate_pct,99
amu_b0,bench_one_beat_mix_msg_rate_pct,98.8
amu_b0,bench_one_beat_mix_one_context_in_turn_msg_rate_pct,98.9
amu_b0,bench_one_beat_mix_one_context_random_msg_rate_pct,98.8
amu_b0,bench_one_beat_mix_two_contexts_in_turn_msg_rate_pct,99.1
amu_b0,bench_one_beat_mix_two_contexts_random_msg_rate_pct,99.2
amu_b0,bench_one_queue_mixed_beat_rate_pct,100
amu_b0,bench_one_queue_msg_rate_pct,100
amu_b0,bench_serial_beat_rate_pct,100
amu_b0,bench_two_context_beat_rate_pct,100
amu_b0,cell_area_um2,13767.7
amu_b0,core_area_um2,76704.8
amu_b0,die_area_um2,78608.2
amu_b0,excepted_endpoints,16
amu_b0,exceptions,4
amu_b0,hold_slack_ns,0.003832
amu_b0,max_delays_ns,0.5
amu_b0,period_ns,1
amu_b0,power_mw,205.76
amu_b0,setup_slack_ns,0.034006
amu_b0,synth_cells,59568
amu_b0,timed_endpoints,79246
amu_b0,wire_length_um,1.05258e+06
