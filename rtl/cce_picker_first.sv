// First request picker

module cce_picker_first #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] request,
  output logic [WIDTH-1:0] first
);

  localparam int LEVELS = $clog2(WIDTH);

  // Collect every lower request in a parallel prefix
  always_comb begin
    logic [WIDTH-1:0] below;
    below = request << 1;
    for (int level = 0; level < LEVELS; level++) begin
      below = below | (below << (1 << level));
    end
    first = request & ~below;
  end

endmodule
