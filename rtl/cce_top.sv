// Sandfly-CCE top

module cce_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        apb_clk,
  input  logic        apb_rst_n,

  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  // Bits 1:0 of the address are never read, because every register is a word.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] apb_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        apb_irq,

  input  logic        ev0_valid,
  input  logic [63:0] ev0_data,
  output logic        ev0_ready,
  output logic        gr0_valid,
  output logic [31:0] gr0_data,
  input  logic        gr0_ready,

  input  logic        ev1_valid,
  input  logic [63:0] ev1_data,
  output logic        ev1_ready,
  output logic        gr1_valid,
  output logic [31:0] gr1_data,
  input  logic        gr1_ready,

  input  logic        ev2_valid,
  input  logic [63:0] ev2_data,
  output logic        ev2_ready,
  output logic        gr2_valid,
  output logic [31:0] gr2_data,
  input  logic        gr2_ready,

  input  logic        ev3_valid,
  input  logic [63:0] ev3_data,
  output logic        ev3_ready,
  output logic        gr3_valid,
  output logic [31:0] gr3_data,
  input  logic        gr3_ready,

  input  logic        ev4_valid,
  input  logic [63:0] ev4_data,
  output logic        ev4_ready,
  output logic        gr4_valid,
  output logic [31:0] gr4_data,
  input  logic        gr4_ready,

  input  logic        ev5_valid,
  input  logic [63:0] ev5_data,
  output logic        ev5_ready,
  output logic        gr5_valid,
  output logic [31:0] gr5_data,
  input  logic        gr5_ready,

  input  logic        ev6_valid,
  input  logic [63:0] ev6_data,
  output logic        ev6_ready,
  output logic        gr6_valid,
  output logic [31:0] gr6_data,
  input  logic        gr6_ready,

  input  logic        ev7_valid,
  input  logic [63:0] ev7_data,
  output logic        ev7_ready,
  output logic        gr7_valid,
  output logic [31:0] gr7_data,
  input  logic        gr7_ready,

  input  logic        scan_en,
  // The top's own chains 32 to 34 are stitched after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [34:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [34:0] scan_out
);

  // The synchronizers and the slices' reset register take their domain's reset
  // asynchronously, every other register synchronously.
  /* verilator lint_off SYNCASYNCNET */
  logic              core_reset_n;
  logic              apb_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic              slice_reset_n;

  logic              request;
  logic [11:2]       request_address;
  logic [31:0]       request_wdata;
  logic              request_write;
  logic              acknowledge;
  logic [31:0]       response_data;
  logic              response_error;
  logic              core_active;
  logic              irq;

  logic              access_execute;
  logic [11:2]       access_address;
  logic [31:0]       access_wdata;
  logic              access_write;
  logic              access_error;
  logic [31:0]       access_rdata;

  logic [22:0]       time_now;
  logic              time_load;

  logic [7:0][7:0]   stat_events;
  logic [7:0][7:0]   events;
  logic [7:0]        uncorrectable_events;
  logic [7:0]        corrected_events;
  logic [7:0][31:0]  counter_words;
  logic              counters_clear;

  logic [15:0]       profile_valid;
  logic [31:0]       profile_word;
  logic              profile_write;

  logic              busy;
  logic [1:0]        last_status;
  logic              all_ready;
  logic              command_done;
  logic [4:0][31:0]  results;
  logic              command_start;
  logic              commit_start;
  logic [3:0]        command_code;
  logic [2:0]        command_port;
  logic [8:0]        command_connection;
  logic [31:0]       command_data0;
  logic [3:0]        command_data1;
  logic [22:0]       staging_target;
  logic [23:0]       staging_gains;
  logic [27:0]       staging_floor;
  logic [27:0]       staging_ceiling;

  logic [7:0]        cfg_valid;
  logic [3:0]        cfg_op;
  logic [8:0]        cfg_addr;
  logic [103:0]      cfg_data;
  logic [7:0]        cfg_ready;
  logic [7:0]        rsp_valid;
  logic [7:0][31:0]  rsp_data;

  // synchronize resets
  cce_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_reset_n)
  );

  cce_reset_sync u_apb_reset_sync (
    .clk         (apb_clk),
    .async_rst_n (apb_rst_n),
    .sync_rst_n  (apb_reset_n)
  );

  // pass the core reset to the slices, asserted at once
  always_ff @(posedge clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      slice_reset_n <= 1'b0;
    end else begin
      slice_reset_n <= 1'b1;
    end
  end

  // cross from apb_clk
  cce_apb_slave u_apb_slave (
    .apb_clk         (apb_clk),
    .apb_reset_n     (apb_reset_n),
    .apb_sel         (apb_sel),
    .apb_enable      (apb_enable),
    .apb_write       (apb_write),
    .apb_addr        (apb_addr[11:2]),
    .apb_wdata       (apb_wdata),
    .apb_rdata       (apb_rdata),
    .apb_ready       (apb_ready),
    .apb_slverr      (apb_slverr),
    .apb_irq         (apb_irq),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .core_active     (core_active),
    .core_irq        (irq)
  );

  // cross into clk
  cce_access_port u_access_port (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .request         (request),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_write   (request_write),
    .acknowledge     (acknowledge),
    .response_data   (response_data),
    .response_error  (response_error),
    .active          (core_active),
    .access_execute  (access_execute),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_write    (access_write),
    .access_error    (access_error),
    .access_rdata    (access_rdata)
  );

  // hold registers and run commands
  cce_register_file u_register_file (
    .clk                  (clk),
    .reset_n              (core_reset_n),
    .access_execute       (access_execute),
    .access_address       (access_address),
    .access_wdata         (access_wdata),
    .access_write         (access_write),
    .access_error         (access_error),
    .access_rdata         (access_rdata),
    .time_now             (time_now),
    .time_load            (time_load),
    .counter_words        (counter_words),
    .uncorrectable_events (uncorrectable_events),
    .corrected_events     (corrected_events),
    .counters_clear       (counters_clear),
    .profile_word         (profile_word),
    .busy                 (busy),
    .last_status          (last_status),
    .all_ready            (all_ready),
    .command_done         (command_done),
    .results              (results),
    .command_start        (command_start),
    .commit_start         (commit_start),
    .command_code         (command_code),
    .command_port         (command_port),
    .command_connection   (command_connection),
    .command_data0        (command_data0),
    .command_data1        (command_data1),
    .staging_target       (staging_target),
    .staging_gains        (staging_gains),
    .staging_floor        (staging_floor),
    .staging_ceiling      (staging_ceiling),
    .irq                  (irq)
  );

  cce_command_sequencer u_command_sequencer (
    .clk                (clk),
    .reset_n            (core_reset_n),
    .command_start      (command_start),
    .command_code       (command_code),
    .command_port       (command_port),
    .command_connection (command_connection),
    .command_data0      (command_data0),
    .command_data1      (command_data1),
    .commit_start       (commit_start),
    .commit_index       (access_wdata[3:0]),
    .staging_target     (staging_target),
    .staging_gains      (staging_gains),
    .staging_floor      (staging_floor),
    .staging_ceiling    (staging_ceiling),
    .profile_valid      (profile_valid),
    .busy               (busy),
    .last_status        (last_status),
    .command_done       (command_done),
    .all_ready          (all_ready),
    .results            (results),
    .profile_write      (profile_write),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data),
    .cfg_ready          (cfg_ready),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data)
  );

  cce_profile_store u_profile_store (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .scan_en       (scan_en),
    .write         (profile_write),
    .write_index   (cfg_addr[3:0]),
    .write_profile (cfg_data[102:0]),
    .valid         (profile_valid),
    .read_select   (access_address[7:2]),
    .read_word     (profile_word)
  );

  cce_time_base u_time_base (
    .clk        (clk),
    .reset_n    (core_reset_n),
    .load       (time_load),
    .load_value (access_wdata[22:0]),
    .time_now   (time_now)
  );

  // count each port's events
  for (genvar port = 0; port < 8; port++) begin : g_port
    cce_port_counters u_port_counters (
      .clk         (clk),
      .reset_n     (core_reset_n),
      .clear       (counters_clear),
      .stat_events (stat_events[port]),
      .events      (events[port]),
      .read_select (access_address[4:2]),
      .read_word   (counter_words[port])
    );

    assign uncorrectable_events[port] = events[port][6];
    assign corrected_events[port] = events[port][5];
  end

  // connect the slices
  cce_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev0_valid),
    .ev_data     (ev0_data),
    .ev_ready    (ev0_ready),
    .gr_valid    (gr0_valid),
    .gr_data     (gr0_data),
    .gr_ready    (gr0_ready),
    .cfg_valid   (cfg_valid[0]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_data    (rsp_data[0]),
    .time_now    (time_now),
    .stat_events (stat_events[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  cce_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev1_valid),
    .ev_data     (ev1_data),
    .ev_ready    (ev1_ready),
    .gr_valid    (gr1_valid),
    .gr_data     (gr1_data),
    .gr_ready    (gr1_ready),
    .cfg_valid   (cfg_valid[1]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_data    (rsp_data[1]),
    .time_now    (time_now),
    .stat_events (stat_events[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  cce_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev2_valid),
    .ev_data     (ev2_data),
    .ev_ready    (ev2_ready),
    .gr_valid    (gr2_valid),
    .gr_data     (gr2_data),
    .gr_ready    (gr2_ready),
    .cfg_valid   (cfg_valid[2]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_data    (rsp_data[2]),
    .time_now    (time_now),
    .stat_events (stat_events[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  cce_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev3_valid),
    .ev_data     (ev3_data),
    .ev_ready    (ev3_ready),
    .gr_valid    (gr3_valid),
    .gr_data     (gr3_data),
    .gr_ready    (gr3_ready),
    .cfg_valid   (cfg_valid[3]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_data    (rsp_data[3]),
    .time_now    (time_now),
    .stat_events (stat_events[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  cce_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev4_valid),
    .ev_data     (ev4_data),
    .ev_ready    (ev4_ready),
    .gr_valid    (gr4_valid),
    .gr_data     (gr4_data),
    .gr_ready    (gr4_ready),
    .cfg_valid   (cfg_valid[4]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_data    (rsp_data[4]),
    .time_now    (time_now),
    .stat_events (stat_events[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  cce_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev5_valid),
    .ev_data     (ev5_data),
    .ev_ready    (ev5_ready),
    .gr_valid    (gr5_valid),
    .gr_data     (gr5_data),
    .gr_ready    (gr5_ready),
    .cfg_valid   (cfg_valid[5]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_data    (rsp_data[5]),
    .time_now    (time_now),
    .stat_events (stat_events[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  cce_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev6_valid),
    .ev_data     (ev6_data),
    .ev_ready    (ev6_ready),
    .gr_valid    (gr6_valid),
    .gr_data     (gr6_data),
    .gr_ready    (gr6_ready),
    .cfg_valid   (cfg_valid[6]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_data    (rsp_data[6]),
    .time_now    (time_now),
    .stat_events (stat_events[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24])
  );

  cce_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_reset_n),
    .ev_valid    (ev7_valid),
    .ev_data     (ev7_data),
    .ev_ready    (ev7_ready),
    .gr_valid    (gr7_valid),
    .gr_data     (gr7_data),
    .gr_ready    (gr7_ready),
    .cfg_valid   (cfg_valid[7]),
    .cfg_op      (cfg_op),
    .cfg_addr    (cfg_addr),
    .cfg_data    (cfg_data),
    .cfg_ready   (cfg_ready[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_data    (rsp_data[7]),
    .time_now    (time_now),
    .stat_events (stat_events[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28])
  );

  // Tie the top's own chains low, because scan is inserted after synthesis.
  assign scan_out[34:32] = 3'b000;

endmodule
