// Congestion-control slice

module cce_slice
  import cce_slice_pkg::*;
#(
  parameter int CONNECTIONS = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ev_valid,
  input  logic [63:0]  ev_data,
  output logic         ev_ready,
  output logic         gr_valid,
  output logic [31:0]  gr_data,
  input  logic         gr_ready,
  input  logic         cfg_valid,
  input  logic [3:0]   cfg_op,
  input  logic [8:0]   cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bit 103 is the profile's reserved bit.
  input  logic [103:0] cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         cfg_ready,
  output logic         rsp_valid,
  output logic [31:0]  rsp_data,
  input  logic [22:0]  time_now,
  output logic [7:0]   stat_events,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // Scan chains are stitched into the netlist after synthesis.
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out
);

  localparam int STAGE_R = 0;
  localparam int STAGE_E = 1;
  localparam int STAGE_P1 = 2;
  localparam int STAGE_P2 = 3;
  localparam int STAGE_P3 = 4;
  localparam int STAGE_M = 5;
  localparam int STAGE_W = 6;

  typedef struct packed {
    logic       command;
    logic       reads_state;
    logic       format_drop;
    logic [1:0] kind;
    logic [8:0] connection;
    logic [7:0] count;
    logic       backlog_valid;
    logic       backlog;
  } event_info_t;

  typedef struct packed {
    logic free_drop;
    logic uncorrectable_drop;
    logic corrected;
    logic sample;
  } outcome_t;

  // reset and boundary registers
  logic        rst;
  logic [22:0] now;

  // initialization
  logic [6:0]  initialize_address;
  logic        initialized;
  logic        initialize;

  // configuration port
  logic [3:0]   command_op;
  logic [8:0]   command_connection;
  logic [31:0]  command_data;
  logic         command_arriving;
  logic         command_waiting;
  logic         command_enter;
  logic         command_busy;
  logic         profile_write;
  logic [1:0]   stride;
  logic         command_done;
  logic [159:0] result_beats;

  // stage D
  logic        queue_ready;
  logic        head_valid;
  logic [63:0] head;
  logic        d_valid;
  event_info_t d_info;
  logic [22:0] d_sequence;
  logic [8:0]  d_slot;
  logic        d_digits_1;
  logic [1:0]  d_digits_2;
  logic [2:0]  d_digits_3;
  logic        d_sampled;
  logic        d_in_range;
  logic [22:0] d_distance;
  logic [6:0]  d_match;
  logic        d_stamp;
  logic        d_probe;
  logic        pipeline_busy;

  // pipeline registers, indexed by stage
  logic [STAGE_W:STAGE_R] stage_valid;
  event_info_t            stage_info [STAGE_R:STAGE_W];
  logic [22:0]            stage_sequence [STAGE_R:STAGE_M];
  logic [22:0]            stage_now [STAGE_R:STAGE_M];
  logic [8:0]             stage_slot [STAGE_R:STAGE_P3];
  logic [6:0]             stage_match [STAGE_R:STAGE_P3];
  logic                   stage_stamp [STAGE_R:STAGE_E];
  logic                   stage_probe [STAGE_R:STAGE_E];
  outcome_t               stage_outcome [STAGE_P1:STAGE_W];
  logic                   stage_ring_write [STAGE_P1:STAGE_P3];
  connection_state_t      stage_read_state [STAGE_P1:STAGE_P3];
  logic [22:0]            stage_rtt [STAGE_P1:STAGE_M];
  logic [4:0]             p1_rtt_lead;
  logic [5:0]             p1_rtt_fraction;

  // stage E
  logic [127:0]      state_word;
  logic [31:0]       ring_entry;
  logic [115:0]      decoded;
  logic              word_corrected;
  logic              word_uncorrectable;
  connection_state_t e_read_state;
  logic              e_forwarded;
  logic              e_release;
  outcome_t          e_outcome;
  logic              e_ring_write;
  logic [22:0]       e_rtt;
  logic [8:0]        e_entry_connection;
  logic [4:0]        e_rtt_lead;
  logic [5:0]        e_rtt_fraction;

  // stages P1 to M
  profile_t    profile;
  logic [27:0] increase;
  logic [27:0] cut;
  logic [27:0] floor;
  logic [27:0] ceiling;
  logic        floor_above_ceiling;
  logic        rtt_above_target;
  logic        m_write;
  logic [5:0]  lookup_pending;
  logic        lookup_backlog;
  logic [5:0]  lookup_headroom;
  logic [5:0]  response_pending;
  logic        response_backlog;
  logic [5:0]  response_headroom;

  // stage W
  connection_state_t result;
  logic              cut_made;
  logic [1:0]        status;
  logic              picker_write;
  logic              picker_clear;
  logic [5:0]        headroom;
  logic [127:0]      code;
  logic [127:0]      inject_mask;
  logic              w_event;
  logic              w_command;
  logic              w_applies;
  logic              w_dropped;
  event_info_t       w_info;
  outcome_t          w_outcome;

  // picker port
  logic        update_valid;
  logic        update_backlog_write;
  logic        update_backlog;
  logic [7:0]  update_pending_decrement;
  logic [22:0] next_sequence;

  // take the reset through the slice's own register
  // It is set as soon as rst_n falls, so that no port hands over at the edges that a
  // registered reset would miss, and released at a clk edge.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rst <= 1'b1;
    end else begin
      rst <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    now <= time_now;
  end

  // write every state word and ring entry after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      initialize_address <= '0;
      initialized <= 1'b0;
    end else if (!initialized) begin
      initialize_address <= initialize_address + 7'd1;
      initialized <= initialize_address == 7'd127;
    end
  end

  assign initialize = !initialized;

  cce_config_port #(
    .CONNECTIONS (CONNECTIONS)
  ) u_config_port (
    .clk                (clk),
    .rst                (rst),
    .cfg_valid          (cfg_valid),
    .cfg_op             (cfg_op),
    .cfg_addr           (cfg_addr),
    .cfg_data           (cfg_data[31:0]),
    .command_op         (command_op),
    .command_connection (command_connection),
    .command_data       (command_data),
    .command_arriving   (command_arriving),
    .command_waiting    (command_waiting),
    .command_enter      (command_enter),
    .profile_write      (profile_write),
    .stride             (stride),
    .command_done       (command_done),
    .result_beats       (result_beats),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data)
  );

  // hold events back from a command's arrival until it leaves stage W
  always_comb begin
    command_busy = command_arriving || command_waiting;
    for (int s = STAGE_R; s <= STAGE_M; s++) begin
      command_busy = command_busy || (stage_valid[s] && stage_info[s].command);
    end
  end

  cce_event_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .ev_ready   (ev_ready),
    .accept     (initialized && !command_busy),
    .ready      (queue_ready),
    .pop        (head_valid),
    .head_valid (head_valid),
    .head       (head)
  );

  // D: a command takes the stage once the queue and the pipeline are empty
  assign pipeline_busy = stage_valid != '0;
  assign command_enter = command_waiting && !head_valid && !pipeline_busy;
  assign d_valid = head_valid || command_enter;

  // D: decode and check the head event
  always_comb begin
    d_info.command = command_enter;
    d_info.kind = head[63:62];
    d_info.connection = command_enter ? command_connection : head[61:53];
    d_info.count = head[29:22];
    d_info.backlog_valid = head[21];
    d_info.backlog = head[20];
    d_info.format_drop = !command_enter
                      && ((head[19:0] != '0)
                       || ((head[63:62] == KIND_BACKLOG || head[63:62] == KIND_IDLE) && (head[21:20] != '0))
                       || ({23'd0, head[61:53]} >= CONNECTIONS));
    d_info.reads_state = d_valid && !d_info.format_drop;
  end

  // D: ring slot, sample stride and the window of recently granted sequences
  assign d_sequence = head[52:30];
  assign d_slot = 9'(d_sequence >> stride);
  assign d_distance = next_sequence - 23'd1 - d_sequence;
  assign d_in_range = (d_distance >> (5'd9 + {3'd0, stride})) == '0;
  assign d_stamp = !command_enter && (d_info.kind == KIND_SEND) && d_sampled && d_in_range;
  assign d_probe = !command_enter && (d_info.kind == KIND_ACK) && d_sampled && d_in_range;

  // D: pick the sampled sequence of each group of 2^stride
  // A sequence is sampled when the stride-wide digits of its low 9 + stride bits XOR to zero. The
  // sampled place then follows from the ring slot alone, so a slot is written again exactly
  // 512 x 2^stride sequences later, and connections granted in turn still all get samples.
  always_comb begin
    d_digits_1 = ^d_sequence[9:0];
    d_digits_2 = '0;
    for (int i = 0; i < 11; i += 2) begin
      d_digits_2 = d_digits_2 ^ 2'(d_sequence[10:0] >> i);
    end
    d_digits_3 = '0;
    for (int i = 0; i < 12; i += 3) begin
      d_digits_3 = d_digits_3 ^ 3'(d_sequence[11:0] >> i);
    end
    case (stride)
      2'd0: d_sampled = 1'b1;
      2'd1: d_sampled = !d_digits_1;
      2'd2: d_sampled = d_digits_2 == '0;
      default: d_sampled = d_digits_3 == '0;
    endcase
  end

  // D: find the older events whose state writes this read will miss
  for (genvar s = STAGE_R; s <= STAGE_W; s++) begin : g_match
    assign d_match[s] = stage_valid[s] && stage_info[s].reads_state && (stage_info[s].connection == d_info.connection);
  end

  // advance the pipeline every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGE_M:STAGE_R], d_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_info[STAGE_R] <= d_info;
    stage_sequence[STAGE_R] <= d_sequence;
    stage_now[STAGE_R] <= now;
    stage_slot[STAGE_R] <= d_slot;
    stage_match[STAGE_R] <= d_match;
    stage_stamp[STAGE_R] <= d_stamp;
    stage_probe[STAGE_R] <= d_probe;
    for (int s = STAGE_E; s <= STAGE_W; s++) begin
      stage_info[s] <= stage_info[s-1];
    end
    for (int s = STAGE_E; s <= STAGE_M; s++) begin
      stage_sequence[s] <= stage_sequence[s-1];
      stage_now[s] <= stage_now[s-1];
    end
    for (int s = STAGE_E; s <= STAGE_P3; s++) begin
      stage_slot[s] <= stage_slot[s-1];
      stage_match[s] <= stage_match[s-1];
    end
    stage_stamp[STAGE_E] <= stage_stamp[STAGE_R];
    stage_probe[STAGE_E] <= stage_probe[STAGE_R];
  end

  // D and R: state and ring reads
  cce_state_memory #(
    .CONNECTIONS (CONNECTIONS)
  ) u_state_memory (
    .clk                (clk),
    .read_enable        (d_info.reads_state),
    .read_connection    (d_info.connection),
    .capture            (stage_valid[STAGE_R] && stage_info[STAGE_R].reads_state),
    .capture_bank       (stage_info[STAGE_R].connection[8:7]),
    .read_word          (state_word),
    .write_enable       (stage_valid[STAGE_W] && w_info.reads_state),
    .write_connection   (w_info.connection),
    .write_word         (code ^ inject_mask),
    .initialize         (initialize),
    .initialize_address (initialize_address)
  );

  cce_timestamp_ring u_ring (
    .clk                (clk),
    .read_enable        (d_info.reads_state && d_probe),
    .read_slot          (d_slot),
    .capture            (stage_valid[STAGE_R] && stage_info[STAGE_R].reads_state && stage_probe[STAGE_R]),
    .read_entry         (ring_entry),
    .write_enable       (stage_ring_write[STAGE_P1]),
    .write_slot         (stage_slot[STAGE_P1]),
    .write_entry        ({stage_info[STAGE_P1].connection, stage_now[STAGE_P1]}),
    .initialize         (initialize),
    .initialize_address (initialize_address)
  );

  // E: check and correct the state word
  cce_secded_decoder u_decoder (
    .code          (state_word),
    .data          (decoded),
    .corrected     (word_corrected),
    .uncorrectable (word_uncorrectable)
  );

  assign e_read_state = decoded;

  // E: ignore the errors of a word that an older event in flight will rewrite, because that event met them first
  assign e_forwarded = stage_match[STAGE_E] != '0;
  assign e_release = stage_info[STAGE_E].command && (command_op == COMMAND_RELEASE);

  // E: decide the drops here, for the ring write in P1. No event makes a connection free or takes it out of free,
  // so the word as read tells a free connection even when a forwarded state will replace it.
  always_comb begin
    e_outcome.uncorrectable_drop = stage_info[STAGE_E].reads_state && word_uncorrectable && !e_forwarded && !e_release;
    e_outcome.corrected = stage_info[STAGE_E].reads_state && word_corrected && !e_forwarded;
    e_outcome.free_drop = stage_info[STAGE_E].reads_state && !stage_info[STAGE_E].command
                       && !word_uncorrectable && (e_read_state.state == STATE_FREE);
  end

  // E: take the ring entry from a send that has not yet written it, youngest first
  always_comb begin
    e_rtt = stage_now[STAGE_E] - ring_entry[22:0];
    e_entry_connection = ring_entry[31:23];
    for (int s = STAGE_P3; s >= STAGE_P1; s--) begin
      if (stage_ring_write[s] && (stage_slot[s] == stage_slot[STAGE_E])) begin
        e_rtt = stage_now[STAGE_E] - stage_now[s];
        e_entry_connection = stage_info[s].connection;
      end
    end
  end

  assign e_outcome.sample = stage_probe[STAGE_E] && (e_entry_connection == stage_info[STAGE_E].connection);

  // E: a send writes its entry in P1 unless it is dropped
  assign e_ring_write = stage_valid[STAGE_E] && stage_info[STAGE_E].reads_state && stage_stamp[STAGE_E]
                     && !e_outcome.free_drop && !e_outcome.uncorrectable_drop;

  // E: normalise the round trip for its reciprocal
  assign e_rtt_lead = leading_one({5'd0, e_rtt});
  assign e_rtt_fraction = 6'({e_rtt, 6'd0} >> e_rtt_lead);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_ring_write[STAGE_P1] <= 1'b0;
      stage_ring_write[STAGE_P2] <= 1'b0;
      stage_ring_write[STAGE_P3] <= 1'b0;
    end else begin
      stage_ring_write[STAGE_P1] <= e_ring_write;
      stage_ring_write[STAGE_P2] <= stage_ring_write[STAGE_P1];
      stage_ring_write[STAGE_P3] <= stage_ring_write[STAGE_P2];
    end
  end

  always_ff @(posedge clk) begin
    stage_outcome[STAGE_P1] <= e_outcome;
    stage_read_state[STAGE_P1] <= e_read_state;
    stage_rtt[STAGE_P1] <= e_rtt;
    p1_rtt_lead <= e_rtt_lead;
    p1_rtt_fraction <= e_rtt_fraction;
    for (int s = STAGE_P2; s <= STAGE_W; s++) begin
      stage_outcome[s] <= stage_outcome[s-1];
    end
    for (int s = STAGE_P2; s <= STAGE_P3; s++) begin
      stage_read_state[s] <= stage_read_state[s-1];
    end
    for (int s = STAGE_P2; s <= STAGE_M; s++) begin
      stage_rtt[s] <= stage_rtt[s-1];
    end
  end

  // P1 to P3: read the profile once, then compute the increase and the cut
  cce_profile_table u_profiles (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_enable (profile_write),
    .write_index  (cfg_addr[3:0]),
    .write_data   (cfg_data[102:0]),
    .read_index   (stage_read_state[STAGE_P1].profile),
    .read_data    (profile)
  );

  cce_window_arithmetic u_arithmetic (
    .clk                 (clk),
    .profile             (profile),
    .window_read         (stage_read_state[STAGE_P1].window),
    .count               (stage_info[STAGE_P1].count),
    .rtt                 (stage_rtt[STAGE_P1]),
    .rtt_lead            (p1_rtt_lead),
    .rtt_fraction        (p1_rtt_fraction),
    .window_read_p3      (stage_read_state[STAGE_P3].window),
    .increase            (increase),
    .cut                 (cut),
    .floor               (floor),
    .ceiling             (ceiling),
    .floor_above_ceiling (floor_above_ceiling),
    .rtt_above_target    (rtt_above_target)
  );

  // P3 and M: forward the missed writes and apply the update rule
  assign m_write = stage_valid[STAGE_M] && stage_info[STAGE_M].reads_state;

  cce_merge u_merge (
    .clk                 (clk),
    .read_state          (stage_read_state[STAGE_P3]),
    .match               (stage_match[STAGE_P3]),
    .write               (m_write),
    .command             (stage_info[STAGE_M].command),
    .command_op          (command_op),
    .setup_window        (command_data[27:0]),
    .setup_profile       (command_data[31:28]),
    .lookup_pending      (lookup_pending),
    .kind                (stage_info[STAGE_M].kind),
    .count               (stage_info[STAGE_M].count),
    .sequence_number     (stage_sequence[STAGE_M]),
    .now                 (stage_now[STAGE_M]),
    .rtt                 (stage_rtt[STAGE_M]),
    .sample              (stage_outcome[STAGE_M].sample),
    .free_drop           (stage_outcome[STAGE_M].free_drop),
    .uncorrectable_drop  (stage_outcome[STAGE_M].uncorrectable_drop),
    .increase            (increase),
    .cut                 (cut),
    .floor               (floor),
    .ceiling             (ceiling),
    .floor_above_ceiling (floor_above_ceiling),
    .rtt_above_target    (rtt_above_target),
    .result              (result),
    .cut_made            (cut_made),
    .status              (status),
    .picker_write        (picker_write),
    .picker_clear        (picker_clear)
  );

  // M: keep a command's picker fields for its response
  always_ff @(posedge clk) begin
    if (m_write && stage_info[STAGE_M].command) begin
      response_pending <= lookup_pending;
      response_backlog <= lookup_backlog;
      response_headroom <= lookup_headroom;
    end
  end

  // W: encode the result and write it back
  assign w_info = stage_info[STAGE_W];
  assign w_outcome = stage_outcome[STAGE_W];

  cce_secded_encoder u_encoder (
    .data ({4'd0, result}),
    .code (code)
  );

  // W: invert one or two stored bits for an inject command
  always_comb begin
    inject_mask = '0;
    if (w_info.command && (command_op == COMMAND_INJECT) && (status == STATUS_DONE)) begin
      inject_mask[command_data[6:0]] = 1'b1;
      if (command_data[14]) begin
        inject_mask[command_data[13:7]] = 1'b1;
      end
    end
  end

  // W: update the picker fields of every event that is not dropped
  assign headroom = headroom_of(result.window, result.in_flight);
  assign w_event = stage_valid[STAGE_W] && w_info.reads_state && !w_info.command;
  assign w_command = stage_valid[STAGE_W] && w_info.command;
  assign w_applies = w_event && !w_outcome.free_drop && !w_outcome.uncorrectable_drop;
  assign w_dropped = stage_valid[STAGE_W] && !w_info.command
                  && (w_info.format_drop || w_outcome.free_drop || w_outcome.uncorrectable_drop);

  assign update_valid = (w_event && !w_outcome.free_drop) || (w_command && picker_write);
  assign update_backlog_write = w_applies
                             && ((w_info.kind == KIND_BACKLOG) || (w_info.kind == KIND_IDLE) || w_info.backlog_valid);
  assign update_backlog = (w_info.kind == KIND_BACKLOG) || ((w_info.kind != KIND_IDLE) && w_info.backlog);

  always_comb begin
    update_pending_decrement = '0;
    if (w_applies && (w_info.kind == KIND_SEND)) begin
      update_pending_decrement = 8'd1;
    end
    if (w_applies && (w_info.kind == KIND_IDLE)) begin
      update_pending_decrement = w_info.count;
    end
  end

  cce_grant_picker #(
    .CONNECTIONS (CONNECTIONS)
  ) u_picker (
    .clk                      (clk),
    .rst                      (rst),
    .update_valid             (update_valid),
    .update_connection        (w_info.connection),
    .update_open              (result.state == STATE_OPEN),
    .update_headroom          (headroom),
    .update_backlog_write     (update_backlog_write),
    .update_backlog           (update_backlog),
    .update_pending_decrement (update_pending_decrement),
    .update_clear             (w_command && picker_clear),
    .lookup_connection        (stage_info[STAGE_M].connection),
    .lookup_pending           (lookup_pending),
    .lookup_backlog           (lookup_backlog),
    .lookup_headroom          (lookup_headroom),
    .next_sequence            (next_sequence),
    .gr_valid                 (gr_valid),
    .gr_data                  (gr_data),
    .gr_ready                 (gr_ready)
  );

  // W: response beats, read from the held result while they are sent
  assign command_done = w_command;
  assign result_beats[31:0] = {command_op, status, result.state, result.profile, result.cut_pending,
                               picker_clear ? 1'b0 : response_backlog, picker_clear ? 6'd0 : response_pending,
                               result.in_flight};
  assign result_beats[63:32] = {4'd0, result.window};
  assign result_beats[95:64] = {9'd0, result.last_send};
  assign result_beats[127:96] = {9'd0, result.last_ack};
  assign result_beats[159:128] = {3'd0, picker_write ? headroom : response_headroom, result.last_cut};

  // W: event pulses for the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_events <= '0;
    end else begin
      stat_events[0] <= w_applies && (w_info.kind == KIND_SEND);
      stat_events[1] <= w_applies && (w_info.kind == KIND_ACK);
      stat_events[2] <= w_applies && (w_info.kind == KIND_ACK) && !w_outcome.sample;
      stat_events[3] <= w_applies && cut_made;
      stat_events[4] <= w_dropped;
      stat_events[5] <= stage_valid[STAGE_W] && w_info.reads_state && w_outcome.corrected;
      stat_events[6] <= stage_valid[STAGE_W] && w_info.reads_state && w_outcome.uncorrectable_drop;
      stat_events[7] <= gr_valid && gr_ready;
    end
  end

  // hold every handshake idle while the slice is in reset
  assign ev_ready = queue_ready && !rst;
  assign cfg_ready = initialized && !rst;
  assign scan_out = '0;

endmodule
