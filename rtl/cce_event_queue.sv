// Event queue

module cce_event_queue #(
  parameter int DEPTH = 16
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ev_valid,
  input  logic [63:0] ev_data,
  input  logic        ev_ready,
  input  logic        accept,
  output logic        ready,
  input  logic        pop,
  output logic        head_valid,
  output logic [63:0] head
);

  localparam int POINTER_WIDTH = $clog2(DEPTH);

  logic [63:0]              rows [DEPTH];
  logic [DEPTH-1:0]         row_clock;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH:0]   count;
  logic [POINTER_WIDTH:0]   count_popped;
  logic                     push;

  assign push = ev_valid && ev_ready;

  // write one row, clock-gated by its own write
  for (genvar i = 0; i < DEPTH; i++) begin : g_row
    cce_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (write_pointer == POINTER_WIDTH'(i))),
      .test_enable (scan_en),
      .gated_clk   (row_clock[i])
    );

    logic [63:0] row;

    always_ff @(posedge row_clock[i]) begin
      row <= ev_data;
    end

    assign rows[i] = row;
  end

  // offer a row only while two are free, so that the ready register does not wait for ev_valid
  assign count_popped = count - (POINTER_WIDTH + 1)'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + POINTER_WIDTH'(push);
      read_pointer <= read_pointer + POINTER_WIDTH'(pop);
      count <= count_popped + (POINTER_WIDTH + 1)'(push);
      ready <= accept && (count_popped < (POINTER_WIDTH + 1)'(DEPTH - 1));
    end
  end

  assign head_valid = count != '0;
  assign head = rows[read_pointer];

endmodule
