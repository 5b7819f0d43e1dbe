// Reciprocal table

module cce_reciprocal_table (
  input  logic [5:0]  index,
  output logic [16:0] reciprocal
);

  // round 2^22 / (64 + m) to nearest
  function automatic logic [64*17-1:0] table_values();
    logic [64*17-1:0] values;
    for (int m = 0; m < 64; m++) begin
      values[m*17 +: 17] = 17'(((1 << 23) + (64 + m)) / (2 * (64 + m)));
    end
    return values;
  endfunction

  localparam logic [64*17-1:0] VALUES = table_values();

  assign reciprocal = VALUES[index*17 +: 17];

endmodule
