// Grant output queue

module cce_picker_queue (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        full,
  output logic        head_valid,
  output logic [31:0] head_data,
  input  logic        ready
);

  logic        second_valid;
  logic [31:0] second_data;
  logic        taken;

  assign taken = ready & head_valid;
  assign full = second_valid;

  // Track occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid <= second_valid | push | (head_valid & ~taken);
      second_valid <= ~taken & (second_valid | (push & head_valid));
    end
  end

  // Refill the head, park a grant behind it
  always_ff @(posedge clk) begin
    if (!head_valid || ready) begin
      head_data <= second_valid ? second_data : push_data;
    end
    if (push && head_valid) begin
      second_data <= push_data;
    end
  end

endmodule
