# Merge block top sign-off, 16-lane derivative

include = ["signoff/mrg_top_x16.limits.toml", "signoff/mrg_top_x16.bumps.toml"]
design = "designs/mrg_top_x16.json"
patience = 4

[files]
synth = "build/x16/mrg_top/synth/mrg_top.v"
def = "build/x16/mrg_top/final/mrg_top.def"
gds = "build/x16/mrg_top/final/mrg_top.gds"

# SRAM macro inside the slices
[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# hardened slice
[[macro]]
name = "mrg_slice"
lef = "build/x16/mrg_slice/views/mrg_slice.lef"
gds = "build/x16/mrg_slice/final/mrg_slice.gds"
lib = { slow = "build/x16/mrg_slice/views/mrg_slice_slow.lib", fast = "build/x16/mrg_slice/views/mrg_slice_fast.lib", typical = "build/x16/mrg_slice/views/mrg_slice_typical.lib" }
report = "build/signoff/mrg_slice_x16/report.json"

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

# clock-domain crossings and asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["u_mbist_sync.acknowledge_q", "u_slice_*.mbist_done", "u_slice_*.mbist_fail", "u_tap.mbist_request_q"]
reason = "the MBIST request crosses from tck into clk, and each slice's done and fail bits and the acknowledge cross from clk into tck, each through a two-flop synchronizer; done rises at least three clk cycles after the last change of the fail bits, so they are stable when the synchronized done is seen"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_reset_ctrl.slice_rst_q", "u_reset_ctrl.top_rst_q", "u_reset_ctrl.u_rst_sync.stage1_q"]
modes = ["capture", "shift"]
reason = "with test_mode high rst_n bypasses the synchronizer and drives the reset registers, so that the tester controls the reset, and in shift mode, where scan_en is free, the same path is timed; the tester changes rst_n only while clk is stopped between capture cycles"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_ctrl.u_rst_sync.stage1_q"]
modes = ["func", "mbist"]
reason = "rst_n is asynchronous and enters the reset synchronizer, whose output is registered once more for the top and for each slice"

[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.ir_q", "u_tap.mbist_request_q", "u_tap.state_q", "u_tap.tdo_q"]
reason = "IEEE 1149.1 lets trst_n clear the TAP at any time, so it resets the TAP's registers asynchronously; its release is safe because tms is held high for the first tck edge after trst_n rises, which keeps the TAP in Test-Logic-Reset whether or not that edge saw the release, as the section Resets of the interface document states"

# scan lockup latches
[[allow]]
what = "latch"
names = ["u_lockup_*", "scan_lockup_*"]
reason = "DLLx lockup latches on the scan chains: the RTL places one where each top chain leaves a slice for the next, and the flow adds one wherever a chain of the top's own flops changes clock tap; they are transparent while clk is low and hold the shifted bit through the clock skew"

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

# Die of the derivative, from its slice outline, the channels and the spine
[[goal]]
figure = "die_width_um"
min = 747.35
max = 747.37

[[goal]]
figure = "die_height_um"
min = 413.90
max = 413.92

# Each slice draws the power of its own sign-off run at the workload
# (40.21 mW for the derivative's slice, run R25), which its Liberty view
# does not state
[power]
macro_mw.mrg_slice = 40.21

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
