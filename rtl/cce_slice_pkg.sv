// Slice types and constants

package cce_slice_pkg;

  // event kinds
  localparam logic [1:0] KIND_SEND = 2'd0;
  localparam logic [1:0] KIND_ACK = 2'd1;
  localparam logic [1:0] KIND_BACKLOG = 2'd2;
  localparam logic [1:0] KIND_IDLE = 2'd3;

  // connection states
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_OPEN = 2'd1;
  localparam logic [1:0] STATE_CLOSING = 2'd2;

  // command codes
  localparam logic [3:0] COMMAND_SETUP = 4'd1;
  localparam logic [3:0] COMMAND_TEARDOWN = 4'd2;
  localparam logic [3:0] COMMAND_RELEASE = 4'd3;
  localparam logic [3:0] COMMAND_INJECT = 4'd5;
  localparam logic [3:0] COMMAND_PROFILE = 4'd6;
  localparam logic [3:0] COMMAND_PORT = 4'd7;

  // command status
  localparam logic [1:0] STATUS_DONE = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;
  localparam logic [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // state word without its reserved bits 119:116
  typedef struct packed {
    logic        cut_pending;
    logic [22:0] last_cut;
    logic [22:0] last_ack;
    logic [22:0] last_send;
    logic [11:0] in_flight;
    logic [27:0] window;
    logic [3:0]  profile;
    logic [1:0]  state;
  } connection_state_t;

  // profile without its reserved bit 103
  typedef struct packed {
    logic [27:0] ceiling;
    logic [27:0] floor;
    logic [7:0]  max_cut;
    logic [7:0]  gain;
    logic [7:0]  step;
    logic [22:0] target;
  } profile_t;

  // position of the most significant one, 0 for zero
  function automatic logic [4:0] leading_one(logic [27:0] value);
    logic [4:0] position;
    position = '0;
    for (int i = 0; i < 28; i++) begin
      if (value[i]) begin
        position = 5'(i);
      end
    end
    return position;
  endfunction

  // code word position of data bit index, skipping the powers of two
  function automatic int secded_position(int index);
    int position;
    int count;
    position = 0;
    count = 0;
    for (int candidate = 1; candidate < 128; candidate++) begin
      if ((candidate & (candidate - 1)) != 0) begin
        if (count == index) begin
          position = candidate;
        end
        count++;
      end
    end
    return position;
  endfunction

  // data bits that each Hamming check bit covers
  function automatic logic [119:0] secded_check_mask(int check);
    logic [119:0] mask;
    for (int i = 0; i < 120; i++) begin
      mask[i] = ((secded_position(i) >> check) & 1) != 0;
    end
    return mask;
  endfunction

  // whole packets of the window above the in-flight count, limited to 0..63
  function automatic logic [5:0] headroom_of(logic [27:0] window, logic [11:0] in_flight);
    logic [12:0] packets;
    logic [13:0] difference;
    packets = {1'b0, window[27:16]} + {12'd0, |window[15:0]};
    difference = {1'b0, packets} - {2'b00, in_flight};
    if (difference[13]) begin
      return 6'd0;
    end
    if (difference[12:6] != '0) begin
      return 6'd63;
    end
    return difference[5:0];
  endfunction

endpackage
