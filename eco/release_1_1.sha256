0aad26cff5499c63a4113d5c63434a1260b85ee960a09437606b560a855c32d6  rtl/cce_slice.sv
c21c76fadd32c54f9ef3545f99f05681ddf20bfa9eb244804861e4e5d3989afb  rtl/cce_top.sv
d3a581ac902131cb352c10027aa110a9bc9c0fd2449f68dc39a2bc3fb1b580fc  tb/cce_model_pkg.sv
c1d2b77ac1004ab605e375d1b99a1c80af2e74b0d4d43b616c19bbd5e9fb5241  tb/cce_tb.sv
31d537d9dc89c15e9a2a2f3674a1be640a2fe401857deee83026391fb9f7f294  tb/cce_tb_traffic_pkg.sv
