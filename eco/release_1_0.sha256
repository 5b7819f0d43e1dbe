e24ddb38e585e6f3e62d502a64f16d79159e80da5f1fcc85b31a5582ebcd6d0b  rtl/cce_slice.sv
085280eb6800bcc6ea44a5d4b382910a91f8bf8f1f5df3b9502ebfb6dc249566  tb/cce_model_pkg.sv
9a7b8c65d35959d023fd32d7f922b5e9c10b23587a162236afa1bf534af47897  tb/cce_tb.sv
