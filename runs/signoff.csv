name,figure,value
amu,bench_beat_rate_pct,100
amu,bench_crossing_msg_rate_pct,86
amu,bench_interleaved_beat_rate_pct,100
amu,bench_latency_cycles,13
amu,bench_msg_rate_pct,100
amu,bench_one_queue_mixed_beat_rate_pct,100
amu,bench_one_queue_msg_rate_pct,100
amu,bench_serial_beat_rate_pct,100
amu,bench_two_context_beat_rate_pct,100
amu,cell_area_um2,12540
amu,core_area_um2,74486.4
amu,die_area_um2,76362.3
amu,excepted_endpoints,16
amu,exceptions,4
amu,hold_slack_ns,0.010317
amu,max_delays_ns,0.5
amu,period_ns,1
amu,power_mw,201.749
amu,setup_slack_ns,0.0146
amu,synth_cells,55723
amu,timed_endpoints,69390
amu,wire_length_um,1.04844e+06
