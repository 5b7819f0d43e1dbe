// Window increase and cut arithmetic

module cce_window_arithmetic
  import cce_slice_pkg::*;
(
  input  logic        clk,
  // stage P1
  input  profile_t    profile,
  input  logic [27:0] window_read,
  input  logic [7:0]  count,
  input  logic [22:0] rtt,
  input  logic [4:0]  rtt_lead,
  input  logic [5:0]  rtt_fraction,
  // stage P3
  input  logic [27:0] window_read_p3,
  // stage M
  output logic [27:0] increase,
  output logic [27:0] cut,
  output logic [27:0] floor,
  output logic [27:0] ceiling,
  output logic        floor_above_ceiling,
  output logic        rtt_above_target
);

  logic [4:0]  window_lead;
  logic [3:0]  increase_shift;
  logic [5:0]  window_fraction;
  logic [16:0] window_reciprocal;
  logic [16:0] rtt_reciprocal;
  logic [22:0] excess;
  logic [10:0] excess_scaled;

  logic [16:0] p2_window_reciprocal;
  logic [15:0] p2_step_count;
  logic [23:0] p2_gain_reciprocal;
  logic [10:0] p2_excess;
  logic [7:0]  p2_max_cut;
  logic [3:0]  p2_increase_shift;
  logic [27:0] p2_floor;
  logic [27:0] p2_ceiling;
  logic        p2_floor_above_ceiling;
  logic        p2_rtt_above_target;

  logic [16:0] fraction;

  logic [31:0] p3_increase_product;
  logic [15:0] p3_fraction;
  logic [3:0]  p3_increase_shift;
  logic [27:0] p3_floor;
  logic [27:0] p3_ceiling;
  logic        p3_floor_above_ceiling;
  logic        p3_rtt_above_target;


  // P1: take the reciprocal of the window from its top seven bits
  assign window_lead = leading_one(window_read);
  assign increase_shift = 4'(window_lead - 5'd12);
  assign window_fraction = (window_lead < 5'd16) ? 6'd0 : 6'(window_read >> (window_lead - 5'd6));

  cce_reciprocal_table u_window_reciprocal (
    .index      (window_fraction),
    .reciprocal (window_reciprocal)
  );

  cce_reciprocal_table u_rtt_reciprocal (
    .index      (rtt_fraction),
    .reciprocal (rtt_reciprocal)
  );

  // P1: normalise the excess delay to the round trip
  assign excess = rtt - profile.target;
  assign excess_scaled = 11'({excess, 10'd0} >> rtt_lead);

  always_ff @(posedge clk) begin
    p2_window_reciprocal <= window_reciprocal;
    p2_step_count <= {8'd0, profile.step} * {8'd0, count};
    p2_gain_reciprocal <= {16'd0, profile.gain} * {7'd0, rtt_reciprocal};
    p2_excess <= excess_scaled;
    p2_max_cut <= profile.max_cut;
    p2_increase_shift <= (window_lead < 5'd16) ? 4'd4 : increase_shift;
    p2_floor <= profile.floor;
    p2_ceiling <= profile.ceiling;
    p2_floor_above_ceiling <= profile.floor > profile.ceiling;
    p2_rtt_above_target <= rtt > profile.target;
  end

  // P2: limit the cut fraction to the maximum cut
  assign fraction = 17'(({24'd0, p2_excess} * {11'd0, p2_gain_reciprocal}) >> 18);

  always_ff @(posedge clk) begin
    p3_increase_product <= {16'd0, p2_step_count} * {15'd0, p2_window_reciprocal};
    p3_fraction <= (fraction > {1'b0, p2_max_cut, 8'd0}) ? {p2_max_cut, 8'd0} : fraction[15:0];
    p3_increase_shift <= p2_increase_shift;
    p3_floor <= p2_floor;
    p3_ceiling <= p2_ceiling;
    p3_floor_above_ceiling <= p2_floor_above_ceiling;
    p3_rtt_above_target <= p2_rtt_above_target;
  end

  // P3: scale the increase and the cut to window units
  always_ff @(posedge clk) begin
    increase <= 28'(p3_increase_product >> p3_increase_shift);
    cut <= 28'(({16'd0, window_read_p3} * {28'd0, p3_fraction}) >> 16);
    floor <= p3_floor;
    ceiling <= p3_ceiling;
    floor_above_ceiling <= p3_floor_above_ceiling;
    rtt_above_target <= p3_rtt_above_target;
  end

endmodule
