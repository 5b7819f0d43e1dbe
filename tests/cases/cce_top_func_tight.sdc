# Top functional constraints with a setup budget that no layout meets

source constraints/cce_top_func.sdc

# Take 800 ps of the core period as setup uncertainty
set_clock_uncertainty -setup 800 [get_clocks clk]
