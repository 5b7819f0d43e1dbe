# Derivative top: setup margin for synthesis only
# make appends this to the functional mode's constraints for the derivative top's synthesis.
# Synthesis builds each port counter's 32-bit increment as a chain of some 25 OR gates and
# sized it to meet the clock by its own estimate with nothing to spare. Placed among the
# west region's registers, with each counter bit loaded by the read multiplexer's wires,
# those paths came out about 190 ps late at SS in RVT, and the repair after placement,
# held up by the longest paths to the slices, left some 400 of them failing (runs record
# 22). 150 ps more setup uncertainty on the core clock has synthesis build them faster.
# Layout and sign-off time the functional mode's own 40 ps.
set_clock_uncertainty -setup 190 [get_clocks clk]
