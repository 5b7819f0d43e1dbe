# Slice sign-off configuration of the 512-connection derivative, release 1.4: the send's ring
# range and the reset register as a functional ECO on release 1.3's layout
include = ["signoff/cce_slice_512.limits.toml", "signoff/cce_slice_512.sources.toml"]
design = "designs/cce_slice_512.json"

# Every corner extracts with the update's rules, M1 to M7 capacitance 8% higher, which
# make eco-kit writes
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
synth = "build/cce_slice_512_eco/synth/cce_slice_512.v"
def = "build/cce_slice_512_eco/final.def"
gds = "build/cce_slice_512_eco/final.gds"

# Each SRAM counts 5 mW in the power and drop analysis, as the requirements take it. Its
# Liberty view without its internal power serves every corner, so that the 5 mW given here
# is the whole of each instance's power.
[power]
macro_mw.fakeregfile_128x64 = 5.0

# The ECO starts from release 1.3's routed derivative slice and keeps its ports, pins,
# outline and clock tree. Placement is not kept, because the reset register is replaced.
[frozen]
start = "build/cce_slice_512/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["rst$_DFF_PN1_", "rst$_DFF_P_"]
reason = "release 1.4 is a functional ECO on release 1.3's layout, which keeps the floorplan, pins and clock tree; the slice's reset register is replaced by one set asynchronously, on the same clock net; the scan chain closes over it"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
lib = { slow = "build/power/fakeregfile_128x64.lib", typical = "build/power/fakeregfile_128x64.lib", fast = "build/power/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after placement, and the RTL ties scan_out low"

[[allow]]
what = "unread_input"
names = ["cfg_data[103]"]
reason = "bit 103 of a profile is reserved and never read; the top drives it low"

[[rebuilt]]
committed = "views/512_eco/cce_slice_512/*.lef"
built = "build/handoff/512_eco/cce_slice_512/*.lef"

[[rebuilt]]
committed = "views/512_eco/cce_slice_512/*.lib"
built = "build/handoff/512_eco/cce_slice_512/*.lib"
