// Core register file

module cce_register_file (
  input  logic             clk,
  input  logic             reset_n,

  input  logic             access_execute,
  input  logic [11:2]      access_address,
  input  logic [31:0]      access_wdata,
  input  logic             access_write,
  output logic             access_error,
  output logic [31:0]      access_rdata,

  input  logic [22:0]      time_now,
  output logic             time_load,

  input  logic [7:0][31:0] counter_words,
  input  logic [7:0]       uncorrectable_events,
  input  logic [7:0]       corrected_events,
  output logic             counters_clear,

  input  logic [31:0]      profile_word,

  input  logic             busy,
  input  logic [1:0]       last_status,
  input  logic             all_ready,
  input  logic             command_done,
  input  logic [4:0][31:0] results,
  output logic             command_start,
  output logic             commit_start,
  output logic [3:0]       command_code,
  output logic [2:0]       command_port,
  output logic [8:0]       command_connection,
  output logic [31:0]      command_data0,
  output logic [3:0]       command_data1,
  output logic [22:0]      staging_target,
  output logic [23:0]      staging_gains,
  output logic [27:0]      staging_floor,
  output logic [27:0]      staging_ceiling,

  output logic             irq
);

  localparam logic [31:0] IDENTITY = 32'h0CCE_0100;

  localparam logic [5:0] ID = 6'h00;
  localparam logic [5:0] CONTROL = 6'h01;
  localparam logic [5:0] STATUS = 6'h02;
  localparam logic [5:0] IRQ_STATUS = 6'h03;
  localparam logic [5:0] IRQ_ENABLE = 6'h04;
  localparam logic [5:0] TIME = 6'h05;
  localparam logic [5:0] CMD = 6'h08;
  localparam logic [5:0] CMD_DATA0 = 6'h09;
  localparam logic [5:0] CMD_DATA1 = 6'h0A;
  localparam logic [5:0] CMD_RESULT0 = 6'h0C;
  localparam logic [5:0] CMD_RESULT1 = 6'h0D;
  localparam logic [5:0] CMD_RESULT2 = 6'h0E;
  localparam logic [5:0] CMD_RESULT3 = 6'h0F;
  localparam logic [5:0] CMD_RESULT4 = 6'h10;
  localparam logic [5:0] PROF_TARGET = 6'h14;
  localparam logic [5:0] PROF_GAINS = 6'h15;
  localparam logic [5:0] PROF_FLOOR = 6'h16;
  localparam logic [5:0] PROF_CEILING = 6'h17;
  localparam logic [5:0] PROF_COMMIT = 6'h18;

  logic [3:0]  page;
  logic [5:0]  word;
  logic        register_page;
  logic        counter_page;
  logic        profile_page;
  logic        register_mapped;
  logic        write_strobe;
  logic        command_conflict;
  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [2:0]  irq_clear;
  logic [31:0] register_word;

  // decode the address
  assign page = access_address[11:8];
  assign word = access_address[7:2];
  assign register_page = page == 4'd0;
  assign counter_page = page == 4'd1;
  assign profile_page = page == 4'd2;

  always_comb begin
    case (word)
      ID, CONTROL, STATUS, IRQ_STATUS, IRQ_ENABLE, TIME,
      CMD, CMD_DATA0, CMD_DATA1,
      CMD_RESULT0, CMD_RESULT1, CMD_RESULT2, CMD_RESULT3, CMD_RESULT4,
      PROF_TARGET, PROF_GAINS, PROF_FLOOR, PROF_CEILING, PROF_COMMIT: register_mapped = 1'b1;
      default: register_mapped = 1'b0;
    endcase
  end

  assign write_strobe = access_execute && access_write && register_page;
  assign command_conflict = access_write && register_page && (word == CMD || word == PROF_COMMIT) && busy;
  assign access_error = !(counter_page || profile_page || (register_page && register_mapped)) || command_conflict;

  assign time_load = write_strobe && word == TIME;
  assign command_start = write_strobe && word == CMD && !busy;
  assign commit_start = write_strobe && word == PROF_COMMIT && !busy;

  // register the counter clear to cut its fanout
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      counters_clear <= 1'b0;
    end else begin
      counters_clear <= write_strobe && word == CONTROL && access_wdata[0];
    end
  end

  // write command and staging registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      command_code <= '0;
      command_port <= '0;
      command_connection <= '0;
      command_data0 <= '0;
      command_data1 <= '0;
      staging_target <= '0;
      staging_gains <= '0;
      staging_floor <= '0;
      staging_ceiling <= '0;
      irq_enable <= '0;
    end else begin
      if (command_start) begin
        command_code <= access_wdata[3:0];
        command_port <= access_wdata[6:4];
        command_connection <= access_wdata[24:16];
      end
      if (write_strobe && word == CMD_DATA0) begin
        command_data0 <= access_wdata;
      end
      if (write_strobe && word == CMD_DATA1) begin
        command_data1 <= access_wdata[3:0];
      end
      if (write_strobe && word == PROF_TARGET) begin
        staging_target <= access_wdata[22:0];
      end
      if (write_strobe && word == PROF_GAINS) begin
        staging_gains <= access_wdata[23:0];
      end
      if (write_strobe && word == PROF_FLOOR) begin
        staging_floor <= access_wdata[27:0];
      end
      if (write_strobe && word == PROF_CEILING) begin
        staging_ceiling <= access_wdata[27:0];
      end
      if (write_strobe && word == IRQ_ENABLE) begin
        irq_enable <= access_wdata[2:0];
      end
    end
  end

  // update interrupt status, set wins over clear
  assign irq_clear = write_strobe && word == IRQ_STATUS ? access_wdata[2:0] : 3'b000;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | {|corrected_events, |uncorrectable_events, command_done};
      irq <= |(irq_status & irq_enable);
    end
  end

  // select the read word
  always_comb begin
    case (word)
      ID: register_word = IDENTITY;
      STATUS: register_word = {28'd0, all_ready, last_status, busy};
      IRQ_STATUS: register_word = {29'd0, irq_status};
      IRQ_ENABLE: register_word = {29'd0, irq_enable};
      TIME: register_word = {9'd0, time_now};
      CMD: register_word = {7'd0, command_connection, 9'd0, command_port, command_code};
      CMD_DATA0: register_word = command_data0;
      CMD_DATA1: register_word = {28'd0, command_data1};
      CMD_RESULT0: register_word = results[0];
      CMD_RESULT1: register_word = results[1];
      CMD_RESULT2: register_word = results[2];
      CMD_RESULT3: register_word = results[3];
      CMD_RESULT4: register_word = results[4];
      PROF_TARGET: register_word = {9'd0, staging_target};
      PROF_GAINS: register_word = {8'd0, staging_gains};
      PROF_FLOOR: register_word = {4'd0, staging_floor};
      PROF_CEILING: register_word = {4'd0, staging_ceiling};
      default: register_word = '0;
    endcase
  end

  // register the read word, one stage ahead of the response
  always_ff @(posedge clk) begin
    if (counter_page) begin
      access_rdata <= counter_words[access_address[7:5]];
    end else if (profile_page) begin
      access_rdata <= profile_word;
    end else begin
      access_rdata <= register_word;
    end
  end

endmodule
