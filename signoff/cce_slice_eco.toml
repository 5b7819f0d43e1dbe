# Slice sign-off configuration, late kit update ECO
include = ["signoff/cce_slice.limits.toml", "signoff/cce_slice.sources.toml"]
design = "designs/cce_slice_1_0.json"

# The update raises M1 to M7 capacitance by 8%, and every corner extracts with the
# scaled rules that make eco-kit writes
[[corner]]
name = "SS"
role = "slow"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/eco/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/eco/rcx_patterns.rules"

[[mode]]
name = "func"
sdc = ["constraints/cce_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_slice_shift.sdc"]

# The slice's port budgets follow from the top's. The event and grant budgets lose
# 100 ps to the top's buffer and wire, and the buses between the levels get half a
# period each way.
[[timing.port]]
name = ["ev_valid", "ev_data*", "gr_ready"]
modes = ["func"]
input_ns = [0.0, 0.65]
against = "mean"

[[timing.port]]
name = ["ev_ready", "gr_valid", "gr_data*"]
modes = ["func"]
output_ns = [0.0, 0.60]
against = "mean"

[[timing.port]]
name = ["rst_n", "cfg_*", "time_now*", "rsp_*", "stat_events*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[files]
synth = "build/cce_slice/synth/cce_slice.v"
def = "build/cce_slice_eco/final.def"
gds = "build/cce_slice_eco/final.gds"

# The ECO starts from the frozen routed slice and keeps its ports, pins, outline and
# clock tree
[frozen]
start = "build/cce_slice/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the late kit update is an ECO on the frozen layout, which keeps the floorplan, pins and clock tree"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_data[103]"]
reason = "bit 103 of a profile is reserved and never read; the top drives it low"

# The committed abstract and timing models equal the ones that make views writes
[[rebuilt]]
committed = "views/eco/cce_slice/*.lef"
built = "build/handoff/eco/cce_slice/*.lef"

[[rebuilt]]
committed = "views/eco/cce_slice/*.lib"
built = "build/handoff/eco/cce_slice/*.lib"
