// Configuration port

module cce_config_port
  import cce_slice_pkg::*;
#(
  parameter int CONNECTIONS = 256
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_op,
  input  logic [8:0]   cfg_addr,
  input  logic [31:0]  cfg_data,
  // held command
  output logic [3:0]   command_op,
  output logic [8:0]   command_connection,
  output logic [31:0]  command_data,
  output logic         command_arriving,
  output logic         command_waiting,
  input  logic         command_enter,
  // commands that stay out of the pipeline
  output logic         profile_write,
  output logic [1:0]   stride,
  // response
  input  logic         command_done,
  input  logic [159:0] result_beats,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data
);

  logic        received;
  logic        pipeline_op;
  logic        refused;
  logic        start;
  logic        detailed;
  logic [2:0]  beat;
  logic [2:0]  beat_next;
  logic [31:0] beat_word;

  // sort the command as it arrives, so that ev_ready falls in the next cycle
  assign pipeline_op = (cfg_op >= COMMAND_SETUP) && (cfg_op <= COMMAND_INJECT) && ({23'd0, cfg_addr} < CONNECTIONS);
  assign command_arriving = cfg_valid && pipeline_op;
  assign profile_write = cfg_valid && (cfg_op == COMMAND_PROFILE);

  // register the command at the boundary and hold it until the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      received <= 1'b0;
    end else begin
      received <= cfg_valid && !pipeline_op;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      command_op <= cfg_op;
      command_connection <= cfg_addr;
      command_data <= cfg_data;
      refused <= (cfg_op != COMMAND_PROFILE) && (cfg_op != COMMAND_PORT);
    end
  end

  // wait for the queue and the pipeline to drain
  always_ff @(posedge clk) begin
    if (rst) begin
      command_waiting <= 1'b0;
    end else if (command_arriving) begin
      command_waiting <= 1'b1;
    end else if (command_enter) begin
      command_waiting <= 1'b0;
    end
  end

  // set the sample stride
  always_ff @(posedge clk) begin
    if (rst) begin
      stride <= '0;
    end else if (cfg_valid && (cfg_op == COMMAND_PORT)) begin
      stride <= cfg_data[1:0];
    end
  end

  // send five beats, from the pipeline result or with only a status
  assign start = command_done || received;
  assign beat_next = start ? 3'd1 : ((beat != '0) && (beat < 3'd5)) ? beat + 3'd1 : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat <= '0;
      rsp_valid <= 1'b0;
    end else begin
      beat <= beat_next;
      rsp_valid <= start || ((beat != '0) && (beat < 3'd5));
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      detailed <= command_done;
    end
  end

  always_comb begin
    beat_word = '0;
    if (start && command_done) begin
      beat_word = result_beats[31:0];
    end else if (start) begin
      beat_word[31:28] = command_op;
      beat_word[27:26] = refused ? STATUS_REFUSED : STATUS_DONE;
    end else if (detailed && (beat < 3'd5)) begin
      beat_word = result_beats[beat*32 +: 32];
    end
  end

  always_ff @(posedge clk) begin
    rsp_data <= beat_word;
  end

endmodule
