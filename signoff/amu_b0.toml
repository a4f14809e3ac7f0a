include = ["signoff/amu_b0.limits.toml", "signoff/amu_power.toml"]
design = "design.json"
patience = 3
related_clocks = [["clk", "clk_ctrl"]]

[files]
synth = "build/synth/amu.v"
def = "build/flow/results/asap7/amu/b0/6_final.def"
gds = "build/flow/results/asap7/amu/b0/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/amu.sdc"]
vars = { REVISION = "B0" }

[[mode]]
name = "shift"
sdc = ["constraints/amu.sdc"]
vars = { REVISION = "B0" }

# drivers, loads and shift-mode budgets
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# macros with the project's own models
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "asynchronous reset pins, each released through a two-flop synchronizer on its own clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# hand-off views, kept in the repository and rebuilt by make handoff REVISION=B0
[[rebuilt]]
committed = "handoff/B0/amu.lef"
built = "build/handoff/B0/amu.lef"

[[rebuilt]]
committed = "handoff/B0/amu_*.lib"
built = "build/handoff/B0/amu_*.lib"
