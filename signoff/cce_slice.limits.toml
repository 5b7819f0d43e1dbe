# cce_slice: the congestion-control slice, hardened once and placed eight times
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M5"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.040]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

[[goal]]
figure = "bench_events_per_cycle"
min = 1.0

# Outline at 54% utilization, fixed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 16969
