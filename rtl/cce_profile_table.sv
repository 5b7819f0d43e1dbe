// Profile copy

module cce_profile_table
  import cce_slice_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [3:0] write_index,
  input  profile_t   write_data,
  input  logic [3:0] read_index,
  output profile_t   read_data
);

  profile_t    rows [16];
  logic [15:0] row_clock;
  logic [15:0] written;

  // write one row straight from the port, clock-gated by its own write
  for (genvar i = 0; i < 16; i++) begin : g_row
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable && (write_index == 4'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clock[i])
    );

    profile_t row;

    always_ff @(posedge row_clock[i]) begin
      row <= write_data;
    end

    assign rows[i] = row;
  end

  // read a row that was never written as zero
  always_ff @(posedge clk) begin
    if (rst) begin
      written <= '0;
    end else if (write_enable) begin
      written[write_index] <= 1'b1;
    end
  end

  assign read_data = written[read_index] ? rows[read_index] : '0;

endmodule
