// Forwarding and state merge

module cce_merge
  import cce_slice_pkg::*;
(
  input  logic              clk,
  // stage P3
  input  connection_state_t read_state,
  input  logic [6:0]        match,
  // stage M
  input  logic              write,
  input  logic              command,
  input  logic [3:0]        command_op,
  input  logic [27:0]       setup_window,
  input  logic [3:0]        setup_profile,
  input  logic [5:0]        lookup_pending,
  input  logic [1:0]        kind,
  input  logic [7:0]        count,
  input  logic [22:0]       sequence_number,
  input  logic [22:0]       now,
  input  logic [22:0]       rtt,
  input  logic              sample,
  input  logic              free_drop,
  input  logic              uncorrectable_drop,
  input  logic [27:0]       increase,
  input  logic [27:0]       cut,
  input  logic [27:0]       floor,
  input  logic [27:0]       ceiling,
  input  logic              floor_above_ceiling,
  input  logic              rtt_above_target,
  // stage W
  output connection_state_t result,
  output logic              cut_made,
  output logic [1:0]        status,
  output logic              picker_write,
  output logic              picker_clear
);

  connection_state_t history [5];
  connection_state_t preselected;
  logic              previous_match;

  connection_state_t base;
  connection_state_t event_state;
  connection_state_t command_state;
  connection_state_t next_result;

  logic [28:0] sum;
  logic [27:0] grown;
  logic [27:0] grown_clamped;
  logic [28:0] difference;
  logic [27:0] reduced;
  logic [27:0] reduced_clamped;
  logic [22:0] elapsed;
  logic        due;
  logic        cut_now;
  logic        grow_now;
  logic [11:0] in_flight_raised;
  logic [11:0] in_flight_lowered;
  logic        acknowledgment;

  logic        setup_allowed;
  logic [1:0]  command_status;
  logic        command_picker_write;
  logic        command_picker_clear;

  // P3: pick the youngest older write that the state read missed
  always_ff @(posedge clk) begin
    previous_match <= match[0];
    if (match[1]) begin
      preselected <= result;
    end else if (match[2]) begin
      preselected <= history[0];
    end else if (match[3]) begin
      preselected <= history[1];
    end else if (match[4]) begin
      preselected <= history[2];
    end else if (match[5]) begin
      preselected <= history[3];
    end else if (match[6]) begin
      preselected <= history[4];
    end else begin
      preselected <= read_state;
    end
  end

  // keep the states that the last five stage W writes carried
  always_ff @(posedge clk) begin
    history[0] <= result;
    for (int i = 1; i < 5; i++) begin
      history[i] <= history[i-1];
    end
  end

  // M: take the previous event's result over the preselected state
  assign base = previous_match ? result : preselected;

  // add the increase, saturate, clamp
  assign sum = {1'b0, base.window} + {1'b0, increase};
  assign grown = sum[28] ? '1 : sum[27:0];
  assign grown_clamped = clamp(grown, floor, ceiling, floor_above_ceiling);

  // subtract the cut, stop at zero, clamp
  assign difference = {1'b0, base.window} - {1'b0, cut};
  assign reduced = difference[28] ? '0 : difference[27:0];
  assign reduced_clamped = clamp(reduced, floor, ceiling, floor_above_ceiling);

  // decide between cut, increase and no change
  assign acknowledgment = kind == KIND_ACK;
  assign elapsed = now - base.last_cut;
  assign due = elapsed >= rtt;
  assign cut_now = acknowledgment && sample && rtt_above_target && (!base.cut_pending || due);
  assign grow_now = acknowledgment && sample && !rtt_above_target;

  // count packets in flight
  assign in_flight_raised = (base.in_flight == '1) ? base.in_flight : base.in_flight + 12'd1;
  assign in_flight_lowered = (base.in_flight > {4'd0, count}) ? base.in_flight - {4'd0, count} : 12'd0;

  // apply a send or an acknowledgment
  always_comb begin
    event_state = base;
    if (kind == KIND_SEND) begin
      event_state.in_flight = in_flight_raised;
      event_state.last_send = sequence_number;
    end
    if (acknowledgment) begin
      event_state.in_flight = in_flight_lowered;
      event_state.last_ack = sequence_number;
      event_state.cut_pending = cut_now || (base.cut_pending && !(sample && due) && (in_flight_lowered != '0));
    end
    if (cut_now) begin
      event_state.window = reduced_clamped;
      event_state.last_cut = now;
    end
    if (grow_now) begin
      event_state.window = grown_clamped;
    end
    if (free_drop) begin
      event_state = base;
    end
  end

  // apply a command
  assign setup_allowed = (base.state == STATE_FREE)
                      || ((base.state == STATE_CLOSING) && (base.in_flight == '0) && (lookup_pending == '0));

  always_comb begin
    command_state = base;
    command_status = STATUS_DONE;
    command_picker_write = 1'b0;
    command_picker_clear = 1'b0;
    case (command_op)
      COMMAND_SETUP: begin
        if (setup_allowed) begin
          command_state = '0;
          command_state.state = STATE_OPEN;
          command_state.profile = setup_profile;
          command_state.window = setup_window;
          command_picker_write = 1'b1;
          command_picker_clear = 1'b1;
        end else begin
          command_status = STATUS_REFUSED;
        end
      end
      COMMAND_TEARDOWN: begin
        if (base.state == STATE_FREE) begin
          command_status = STATUS_REFUSED;
        end else begin
          command_state.state = STATE_CLOSING;
          command_picker_write = 1'b1;
        end
      end
      COMMAND_RELEASE: begin
        command_state = '0;
        command_picker_write = 1'b1;
        command_picker_clear = 1'b1;
      end
      default: begin
      end
    endcase
  end

  // close the connection on an uncorrectable word
  always_comb begin
    next_result = command ? command_state : event_state;
    if (uncorrectable_drop) begin
      next_result = '0;
      next_result.state = STATE_CLOSING;
    end
  end

  // hold the result until the next write, for stage W, forwarding and the response
  always_ff @(posedge clk) begin
    if (write) begin
      result <= next_result;
      cut_made <= !command && !free_drop && !uncorrectable_drop && cut_now;
      status <= uncorrectable_drop ? STATUS_UNCORRECTABLE : command_status;
      picker_write <= uncorrectable_drop || (command && command_picker_write);
      picker_clear <= !uncorrectable_drop && command && command_picker_clear;
    end
  end

  function automatic logic [27:0] clamp(logic [27:0] value, logic [27:0] low, logic [27:0] high, logic inverted);
    if (inverted || (value > high)) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

endmodule
