# cce_slice_512: the 512-connection slice of the derivative, hardened once and placed eight times
kind = "block"
kit = "asap7"
# Planned size: the 256-connection slice's first synthesis plus twice the cells that each
# further 128 connections added at synthesis
cells = 72000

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

# The outline of the RTL freeze's first full pass, 141.102 x 189.810 um at 54% placed
# utilization, aspect 1.35: later layouts keep it or come in smaller
[[goal]]
figure = "die_area_um2"
max = 26783
