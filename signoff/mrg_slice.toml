# Merge slice sign-off

include = "signoff/mrg_slice.limits.toml"
design = "designs/mrg_slice.json"
patience = 3

[files]
synth = "build/mrg_slice/synth/mrg_slice.v"
def = "build/mrg_slice/final/mrg_slice.def"
gds = "build/mrg_slice/final/mrg_slice.gds"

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
