// SEC-DED decoder

module cce_secded_decoder
  import cce_slice_pkg::*;
(
  input  logic [127:0] code,
  output logic [115:0] data,
  output logic         corrected,
  output logic         uncorrectable
);

  logic [6:0] syndrome;
  logic       parity;

  // XOR the positions of all set bits
  for (genvar j = 0; j < 7; j++) begin : g_syndrome
    localparam logic [119:0] MASK = secded_check_mask(j);
    assign syndrome[j] = code[120 + j] ^ (^(code[119:0] & MASK));
  end

  assign parity = ^code;

  // classify: odd parity is a single error, even parity with a syndrome a double one
  assign corrected = parity;
  assign uncorrectable = !parity && (syndrome != '0);

  // flip the data bit that the syndrome points at. Reserved bits 119:116 are left out because every write clears them.
  for (genvar i = 0; i < 116; i++) begin : g_correct
    localparam logic [6:0] POSITION = 7'(secded_position(i));
    assign data[i] = code[i] ^ (parity && (syndrome == POSITION));
  end

endmodule
