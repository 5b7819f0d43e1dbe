// Profile store

module cce_profile_store (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         write,
  input  logic [3:0]   write_index,
  input  logic [102:0] write_profile,
  output logic [15:0]  valid,

  input  logic [5:0]   read_select,
  output logic [31:0]  read_word
);

  logic [15:0][102:0] rows;
  logic [102:0]       read_profile;

  // store rows behind their own clock gates
  for (genvar row = 0; row < 16; row++) begin : g_row
    logic         row_enable;
    logic         row_clk;
    logic [102:0] row_profile;

    assign row_enable = write && write_index == 4'(row);

    cce_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_profile <= write_profile;
    end

    assign rows[row] = row_profile;
  end

  // mark committed profiles
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else if (write) begin
      valid[write_index] <= 1'b1;
    end
  end

  assign read_profile = rows[read_select[5:2]];

  // Read a profile that was never committed as zero. The rows themselves
  // are not reset, which saves a clear gate on each of their 1,648 bits.
  always_comb begin
    case (read_select[1:0])
      2'd0: read_word = {9'd0, read_profile[22:0]};
      2'd1: read_word = {8'd0, read_profile[46:23]};
      2'd2: read_word = {4'd0, read_profile[74:47]};
      default: read_word = {4'd0, read_profile[102:75]};
    endcase
    if (!valid[read_select[5:2]]) begin
      read_word = '0;
    end
  end

endmodule
