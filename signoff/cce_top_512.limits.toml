# cce_top_512: eight 512-connection slices, the APB register file, the time base and the per-port counters
kind = "block"
kit = "asap7"
# Planned size: the 256-connection top's first synthesis, with wider connection fields
cells = 18000

[limits]
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["ev*", "gr*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
against = "mean"

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
against = "mean"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

# The outline of the RTL freeze's first full pass, 634.446 x 409.860 um: two rows of four
# slices with channels under 12 um and the top's own column on the west edge
[[goal]]
figure = "die_area_um2"
max = 260035
