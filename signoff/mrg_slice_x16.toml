# Merge slice sign-off, 16-lane derivative

include = "signoff/mrg_slice_x16.limits.toml"
design = "designs/mrg_slice_x16.json"
patience = 3

[files]
synth = "build/x16/mrg_slice/synth/mrg_slice.v"
def = "build/x16/mrg_slice/final/mrg_slice.def"
gds = "build/x16/mrg_slice/final/mrg_slice.gds"

# SRAM macro: kit LEF and Liberty, the project's model
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/mrg_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_slice/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrg_slice/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrg_slice/mbist.sdc"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by the flow after synthesis"

# Port budgets, derived from the top's: each slice port sits one register
# stage or one port buffer away from the top's pins (see the plan's budget table)
[[timing.port]]
name = "hz_*"
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "link_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "test_mode"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Coverage exclusions: default arms that no input reaches. Each state register
# is reset and then loaded only with its named states, so the arm that recovers
# from an unused code is never taken
[[coverage.exclude]]
module = "mrg_key_table"
text = ["default: begin"]
reason = "the key write state has seven named states in three bits and is reset, so the eighth code never occurs"

[[coverage.exclude]]
module = "mrg_link_write"
text = ["default: begin"]
reason = "the write-back state has six named states in three bits and is reset, so the unused codes never occur"

[[coverage.exclude]]
module = "mrg_return_link"
text = ["default: begin"]
reason = "the return state has six named states in three bits and is reset, so the unused codes never occur"

[[coverage.exclude]]
module = "mrg_mac_ctrl"
text = ["default: begin"]
reason = "the tag cipher state has five named states in three bits and is reset, so the unused codes never occur"

[[coverage.exclude]]
module = "mrg_mbist"
text = ["default: begin"]
reason = "the self-test state has five named states in three bits and is reset, so the unused codes never occur"

# Outline of the derivative, derived from its own synthesis for 54%, so
# that placed and routed slice both lie within the 53% target's 2 points
# (specification, section The 16-lane derivative)
[[goal]]
figure = "die_width_um"
min = 169.77
max = 169.78

[[goal]]
figure = "die_height_um"
min = 172.79
max = 172.81

# The worst wait of a partial write held to the bound in any testbench run,
# against the 16-lane bounds that the interface specification derives
# (section Write latency) for the testbench's channel, B1 for a write with no
# older write of its line and B2 for any write. Writes that meet a held port
# or a link stalled beyond the stated latencies are left out, since the
# bound does not cover them
[[goal]]
figure = "bench_max_wait_cycles"
max = 14742

[[goal]]
figure = "bench_max_chain_wait_cycles"
max = 124869
