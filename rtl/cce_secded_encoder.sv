// SEC-DED encoder

module cce_secded_encoder
  import cce_slice_pkg::*;
(
  input  logic [119:0] data,
  output logic [127:0] code
);

  logic [6:0] check;

  // form each Hamming check bit over the positions that have its bit set
  for (genvar j = 0; j < 7; j++) begin : g_check
    localparam logic [119:0] MASK = secded_check_mask(j);
    assign check[j] = ^(data & MASK);
  end

  assign code[119:0] = data;
  assign code[126:120] = check;
  assign code[127] = (^data) ^ (^check);

endmodule
