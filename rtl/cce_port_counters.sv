// Port event counters

module cce_port_counters (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        clear,

  input  logic [7:0]  stat_events,
  output logic [7:0]  events,

  input  logic [2:0]  read_select,
  output logic [31:0] read_word
);

  logic [7:0][31:0] counts;

  // register the slice pulses
  always_ff @(posedge clk) begin
    events <= stat_events;
  end

  // count, wrapping at 2^32
  always_ff @(posedge clk) begin
    for (int counter = 0; counter < 8; counter++) begin
      if (!reset_n || clear) begin
        counts[counter] <= '0;
      end else if (events[counter]) begin
        counts[counter] <= counts[counter] + 32'd1;
      end
    end
  end

  assign read_word = counts[read_select];

endmodule
