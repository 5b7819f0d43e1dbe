# cce_slice: sign-off configuration of the hardened slice
include = "signoff/cce_slice.limits.toml"
design = "designs/cce_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice_shift.sdc"]

[files]
synth = "build/cce_slice/synth/cce_slice.v"
def = "build/cce_slice/placed.def"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"
