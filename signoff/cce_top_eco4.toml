# Top sign-off configuration, release 1.4: release 1.3's top with its slices' reset register
# asserted at once, and the slice of the same release
include = ["signoff/cce_top.limits.toml", "signoff/cce_top.sources.toml"]
design = "designs/cce_top.json"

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

# The release 1.2 slice's views
[vars]
slice_views = "build/cce_slice_eco4/views"

[[mode]]
name = "func"
sdc = ["constraints/cce_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cce_top_shift.sdc"]

# The top's scan ports take the budgets of the ports beside them, and chain 34 those of
# APB, whose clock shifts it. In shift mode every port gets half a period each way.
[[timing.port]]
name = ["scan_in[34]", "scan_out[34]"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# The top's RTL and netlist are those of release 1.0
[files]
synth = "build/cce_top_eco4/synth_like/cce_top.v"
def = "build/cce_top_eco4/final.def"
gds = "build/cce_top_eco4/final.gds"

# The ECO starts from release 1.3's routed top and keeps its ports, pins, outline and clock
# tree. Placement is not kept, because the reset register is replaced.
[frozen]
start = "build/cce_top_eco3/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["slice_reset_n$_DFF_PN0_", "slice_reset_n$_DFF_P_"]
reason = "release 1.4 is a functional ECO on release 1.3's top, which keeps the floorplan, pins and clock tree; the top's register that passes the reset to the slices is replaced by one cleared asynchronously, on the same clock net; the scan chain closes over it"

[[macro]]
name = "cce_slice"
lef = "$slice_views/cce_slice.lef"
lib = { slow = "$slice_views/cce_slice_slow.lib", typical = "$slice_views/cce_slice_typical.lib", fast = "$slice_views/cce_slice_fast.lib" }
gds = "build/cce_slice_eco4/final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops after the floorplan and stitched after placement, and the RTL ties scan_out[34:32] low"

# APB access crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_slave.request"]
reason = "request level from apb_clk, two flops in the core domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_access_port.acknowledge", "u_access_port.active", "u_register_file.irq"]
reason = "acknowledge, core-active and interrupt levels from clk, two flops each in the APB domain"

[[crossing]]
scheme = "qualified"
from = ["u_apb_slave.request_address", "u_apb_slave.request_wdata", "u_apb_slave.request_write"]
reason = "held from the rise of the request until the acknowledge, and taken only after the request synchronizer shows the rise"

[[crossing]]
scheme = "qualified"
from = ["u_access_port.response_data", "u_access_port.response_error"]
reason = "held while the acknowledge is high, and taken only after the acknowledge synchronizer shows it"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
reason = "asserted asynchronously and released through a two-flop reset synchronizer in its own domain"

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]"]
reason = "registers are 32-bit words, so the two byte-address bits select nothing"

# The committed abstract and timing models equal the ones that make views writes
[[rebuilt]]
committed = "views/eco4/cce_top/*.lef"
built = "build/handoff/eco4/cce_top/*.lef"

[[rebuilt]]
committed = "views/eco4/cce_top/*.lib"
built = "build/handoff/eco4/cce_top/*.lib"
