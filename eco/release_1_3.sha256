b55b2192482a6733c666832e82d6abd7c786729c941f82a18efde1bffa1b487b  rtl/cce_slice.sv
c21c76fadd32c54f9ef3545f99f05681ddf20bfa9eb244804861e4e5d3989afb  rtl/cce_top.sv
c74fe0ccaa7c569e8c13cd4eda34b55df68680ba6a2bf4b888daa7dae2831b57  tb/cce_model_pkg.sv
608bbce356b71b836bb868b6436b0a295bb9ea72896116df809d728ebeb73410  tb/cce_tb.sv
acf752db50606fc01dbaf3abfe2985df8de581ff827a368fd68daac3dd9470fe  tb/cce_tb_traffic_pkg.sv
