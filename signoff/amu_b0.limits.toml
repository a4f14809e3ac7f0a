kind = "block"
kit = "asap7"

# planned 48,000 placed cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 2.0

[timing]
max_slew_ns = 0.090

# clocks by mode
[[timing.clock]]
name = "clk_ctrl"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# port budgets in func
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.450]

[[timing.port]]
name = ["dsp_*", "crd_*"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.500]

[[timing.port]]
name = ["axil_*"]
modes = ["func"]
input_ns = [0.0, 0.800]
output_ns = [0.0, 0.800]

[routing]
top_layer = "M7"

# estimated macro power
[power]
macro_mw.fakeram7_64x256 = 6.0
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram7_256x32 = 2.0

# throughput and latency from the bench
[[goal]]
figure = "bench_msg_rate_pct"
min = 99.0

[[goal]]
figure = "bench_beat_rate_pct"
min = 99.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

# one message a cycle for every message of at most 32 bytes, also across beat boundaries
[[goal]]
figure = "bench_crossing_msg_rate_pct"
min = 99.0

# one beat a cycle with four batches interleaved, all writing the queue that is being read
[[goal]]
figure = "bench_four_context_beat_rate_pct"
min = 99.0

# outline: a 1.6:1 rectangle at 48% utilization of the netlist at the floorplan
# (76,362 um2 at RTL freeze, 77,844 in release 1.0, 78,572 in release 1.1); the
# upper bound takes the ingress with a tail path for four tail beats in a row
# (probe of two tail registers: 82,743), and utilization stays at 48%; B0 keeps
# A0's outline
[[goal]]
figure = "die_area_um2"
min = 74000
max = 86000

# B0 is an ECO on the routed A0 layout
[frozen]
start = "build/flow/results/asap7/amu/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]
