# Merge block top sign-off

include = ["signoff/mrg_top.limits.toml", "signoff/mrg_top.bumps.toml"]
design = "designs/mrg_top.json"
patience = 4

[files]
synth = "build/mrg_top/synth/mrg_top.v"
def = "build/mrg_top/final/mrg_top.def"
gds = "build/mrg_top/final/mrg_top.gds"

# SRAM macro inside the slices
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# hardened slice
[[macro]]
name = "mrg_slice"
lef = "build/mrg_slice/views/mrg_slice.lef"
gds = "build/mrg_slice/final/mrg_slice.gds"
lib = { slow = "build/mrg_slice/views/mrg_slice_slow.lib", fast = "build/mrg_slice/views/mrg_slice_fast.lib", typical = "build/mrg_slice/views/mrg_slice_typical.lib" }
report = "build/signoff/mrg_slice/report.json"

# operating modes
[[mode]]
name = "func"
sdc = ["constraints/mrg_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrg_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mrg_top/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mrg_top/mbist.sdc"]

# own scan chains are stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains are stitched by the flow after synthesis"

# Ports that the specification gives no budget: scan and test ports meet the
# tester at half the clk period; every other port in a mode that the
# specification leaves out keeps at least the smallest outside delay it names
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
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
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
