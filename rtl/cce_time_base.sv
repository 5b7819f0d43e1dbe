// Time base

module cce_time_base (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        load,
  input  logic [22:0] load_value,
  output logic [22:0] time_now
);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      time_now <= '0;
    end else if (load) begin
      time_now <= load_value;
    end else begin
      time_now <= time_now + 23'd1;
    end
  end

endmodule
