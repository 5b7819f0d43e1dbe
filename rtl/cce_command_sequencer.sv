// Command sequencer

module cce_command_sequencer (
  input  logic              clk,
  input  logic              reset_n,

  input  logic              command_start,
  input  logic [3:0]        command_code,
  input  logic [2:0]        command_port,
  input  logic [8:0]        command_connection,
  input  logic [31:0]       command_data0,
  input  logic [3:0]        command_data1,
  input  logic              commit_start,
  input  logic [3:0]        commit_index,
  input  logic [22:0]       staging_target,
  input  logic [23:0]       staging_gains,
  input  logic [27:0]       staging_floor,
  input  logic [27:0]       staging_ceiling,
  input  logic [15:0]       profile_valid,

  output logic              busy,
  output logic [1:0]        last_status,
  output logic              command_done,
  output logic              all_ready,
  output logic [4:0][31:0]  results,
  output logic              profile_write,

  output logic [7:0]        cfg_valid,
  output logic [3:0]        cfg_op,
  output logic [8:0]        cfg_addr,
  output logic [103:0]      cfg_data,
  input  logic [7:0]        cfg_ready,
  input  logic [7:0]        rsp_valid,
  input  logic [7:0][31:0]  rsp_data
);

  localparam logic [3:0] SETUP = 4'd1;
  localparam logic [3:0] TEARDOWN = 4'd2;
  localparam logic [3:0] RELEASE = 4'd3;
  localparam logic [3:0] QUERY = 4'd4;
  localparam logic [3:0] INJECT = 4'd5;
  localparam logic [3:0] PROFILE_WRITE = 4'd6;
  localparam logic [3:0] PORT_CONTROL = 4'd7;

  localparam logic [1:0] DONE = 2'd0;
  localparam logic [1:0] REFUSED = 2'd1;

  localparam logic [31:0] WINDOW_MIN = 32'h0001_0000;
  localparam logic [31:0] WINDOW_MAX = 32'h0FFF_0000;

  typedef enum logic [1:0] {
    IDLE,
    CHECK_COMMAND,
    CHECK_COMMIT,
    RUN
  } state_t;

  state_t              state;
  logic [7:0]          cfg_ready_q;
  logic [7:0]          rsp_valid_q;
  logic [7:0][31:0]    rsp_data_q;
  logic [7:0]          issue_pending;
  logic [7:0]          response_pending;
  logic [7:0][2:0]     beat_count;
  logic [7:0]          fire;
  logic [7:0]          beat;
  logic                commit_mode;
  logic [1:0]          response_status;
  logic                code_supported;
  logic                command_accepted;
  logic                profile_accepted;
  logic [103:0]        command_payload;
  logic [7:0]          port_select;
  logic [31:0]         port_word;
  logic [2:0]          port_beat;

  // register the slice responses
  always_ff @(posedge clk) begin
    cfg_ready_q <= cfg_ready;
    rsp_valid_q <= rsp_valid;
    rsp_data_q <= rsp_data;
  end

  assign all_ready = &cfg_ready_q;
  assign busy = state != IDLE;

  // check a command
  always_comb begin
    case (command_code)
      SETUP, TEARDOWN, RELEASE, QUERY, INJECT, PORT_CONTROL: code_supported = 1'b1;
      default: code_supported = 1'b0;
    endcase
  end

  assign command_accepted = code_supported
                            && (command_code != SETUP
                                || (command_data0 >= WINDOW_MIN
                                    && command_data0 <= WINDOW_MAX
                                    && profile_valid[command_data1]));

  assign profile_accepted = staging_floor >= WINDOW_MIN[27:0]
                            && staging_floor <= staging_ceiling
                            && staging_ceiling <= WINDOW_MAX[27:0];

  always_comb begin
    case (command_code)
      SETUP: command_payload = {72'd0, command_data1, command_data0[27:0]};
      INJECT: command_payload = {89'd0, command_data0[14:0]};
      PORT_CONTROL: command_payload = {102'd0, command_data0[1:0]};
      default: command_payload = '0;
    endcase
  end

  // issue to every pending slice that is ready
  assign fire = issue_pending & cfg_ready_q;
  assign beat = response_pending & rsp_valid_q;

  // select the commanded slice's beat
  assign port_select = 8'd1 << command_port;
  assign port_word = rsp_data_q[command_port];
  assign port_beat = beat_count[command_port];

  // step through the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      last_status <= DONE;
      command_done <= 1'b0;
      profile_write <= 1'b0;
      commit_mode <= 1'b0;
      issue_pending <= '0;
      cfg_valid <= '0;
    end else begin
      command_done <= 1'b0;
      profile_write <= 1'b0;
      cfg_valid <= fire;
      issue_pending <= issue_pending & ~fire;
      case (state)
        IDLE: begin
          if (command_start) begin
            commit_mode <= 1'b0;
            state <= CHECK_COMMAND;
          end else if (commit_start) begin
            commit_mode <= 1'b1;
            state <= CHECK_COMMIT;
          end
        end
        CHECK_COMMAND: begin
          if (command_accepted) begin
            issue_pending <= port_select;
            state <= RUN;
          end else begin
            last_status <= REFUSED;
            command_done <= 1'b1;
            state <= IDLE;
          end
        end
        CHECK_COMMIT: begin
          if (profile_accepted) begin
            issue_pending <= '1;
            profile_write <= 1'b1;
            state <= RUN;
          end else begin
            last_status <= REFUSED;
            command_done <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          if (issue_pending == '0 && response_pending == '0) begin
            last_status <= response_status;
            command_done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // count five beats from every slice that took the command
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_pending <= '0;
      beat_count <= '0;
    end else begin
      for (int slice = 0; slice < 8; slice++) begin
        if (fire[slice]) begin
          response_pending[slice] <= 1'b1;
          beat_count[slice] <= 3'd0;
        end else if (beat[slice]) begin
          beat_count[slice] <= beat_count[slice] + 3'd1;
          if (beat_count[slice] == 3'd4) begin
            response_pending[slice] <= 1'b0;
          end
        end
      end
    end
  end

  // keep a non-zero beat-0 status, lowest slice first
  always_ff @(posedge clk) begin
    if (state == CHECK_COMMAND || state == CHECK_COMMIT) begin
      response_status <= DONE;
    end else begin
      for (int slice = 7; slice >= 0; slice--) begin
        if (beat[slice] && beat_count[slice] == 3'd0 && rsp_data_q[slice][27:26] != DONE) begin
          response_status <= rsp_data_q[slice][27:26];
        end
      end
    end
  end

  // store the commanded slice's beats, or a refusal
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      results <= '0;
    end else if (state == CHECK_COMMAND && !command_accepted) begin
      results <= {128'd0, command_code, REFUSED, 26'd0};
    end else if (!commit_mode && beat[command_port]) begin
      for (int index = 0; index < 5; index++) begin
        if (port_beat == 3'(index)) begin
          results[index] <= port_word;
        end
      end
    end
  end

  // load the payload for the slices
  always_ff @(posedge clk) begin
    if (state == IDLE && commit_start) begin
      cfg_addr <= {5'd0, commit_index};
    end else if (state == CHECK_COMMAND) begin
      cfg_addr <= command_connection;
    end
    if (state == CHECK_COMMAND) begin
      cfg_op <= command_code;
      cfg_data <= command_payload;
    end else if (state == CHECK_COMMIT) begin
      cfg_op <= PROFILE_WRITE;
      cfg_data <= {1'b0, staging_ceiling, staging_floor, staging_gains, staging_target};
    end
  end

endmodule
