e24ddb38e585e6f3e62d502a64f16d79159e80da5f1fcc85b31a5582ebcd6d0b  rtl/cce_slice.sv
c21c76fadd32c54f9ef3545f99f05681ddf20bfa9eb244804861e4e5d3989afb  rtl/cce_top.sv
085280eb6800bcc6ea44a5d4b382910a91f8bf8f1f5df3b9502ebfb6dc249566  tb/cce_model_pkg.sv
9a7b8c65d35959d023fd32d7f922b5e9c10b23587a162236afa1bf534af47897  tb/cce_tb.sv
31d537d9dc89c15e9a2a2f3674a1be640a2fe401857deee83026391fb9f7f294  tb/cce_tb_traffic_pkg.sv
