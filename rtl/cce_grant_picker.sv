// Grant picker

module cce_grant_picker #(
  parameter int CONNECTIONS = 256
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        update_valid,
  input  logic [8:0]  update_connection,
  input  logic        update_open,
  input  logic [5:0]  update_headroom,
  input  logic        update_backlog_write,
  input  logic        update_backlog,
  input  logic [7:0]  update_pending_decrement,
  input  logic        update_clear,
  input  logic [8:0]  lookup_connection,
  output logic [5:0]  lookup_pending,
  output logic        lookup_backlog,
  output logic [5:0]  lookup_headroom,
  output logic [22:0] next_sequence,
  output logic        gr_valid,
  output logic [31:0] gr_data,
  input  logic        gr_ready
);

  localparam int GROUP_SIZE = 16;
  localparam int GROUPS = CONNECTIONS / GROUP_SIZE;
  localparam int MEMBER_BITS = $clog2(GROUP_SIZE);
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int INDEX_BITS = GROUP_BITS + MEMBER_BITS;

  // Connection fields
  logic [CONNECTIONS-1:0]      connection_open;
  logic [CONNECTIONS-1:0]      backlog;
  logic [CONNECTIONS-1:0][5:0] pending;
  logic [CONNECTIONS-1:0][5:0] headroom;

  logic [CONNECTIONS-1:0]      open_next;
  logic [CONNECTIONS-1:0]      backlog_next;
  logic [CONNECTIONS-1:0][5:0] pending_next;
  logic [CONNECTIONS-1:0][5:0] headroom_next;

  // Stage 1 eligibility
  logic [GROUPS-1:0][GROUP_SIZE-1:0] eligible;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] eligible_next;

  // Stage 2 search
  logic [INDEX_BITS-1:0]             last_connection;
  logic [GROUP_BITS-1:0]             last_group;
  logic [MEMBER_BITS-1:0]            last_member;
  logic [GROUPS-1:0]                 group_later;
  logic [GROUPS-1:0]                 group_current;
  logic [GROUP_SIZE-1:0]             member_later;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] after_pointer;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] first_after;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] first_any;
  logic [GROUPS-1:0]                 group_after;
  logic [GROUPS-1:0]                 group_any;
  logic [GROUPS-1:0]                 group_first_after;
  logic [GROUPS-1:0]                 group_first_any;
  logic [GROUPS-1:0]                 choose_after;
  logic [GROUPS-1:0]                 choose_wrap;
  logic [GROUPS-1:0][GROUP_SIZE-1:0] grant;
  logic                              queue_full;
  logic                              queue_valid;
  logic                              grant_valid;
  logic [GROUP_BITS-1:0]             granted_group;
  logic [MEMBER_BITS-1:0]            granted_member;
  logic [INDEX_BITS-1:0]             granted_connection;

  // Update arithmetic
  logic [INDEX_BITS-1:0]       update_index;
  logic [5:0]                  update_base;
  logic [6:0]                  update_granted_base;
  logic [5:0]                  update_pending;
  logic [5:0]                  update_granted_pending;

  // Lookup port
  logic [INDEX_BITS-1:0]       lookup_index;
  logic                        lookup_exists;

  function automatic logic [MEMBER_BITS-1:0] member_number(input logic [GROUP_SIZE-1:0] one_hot);
    member_number = '0;
    for (int member = 0; member < GROUP_SIZE; member++) begin
      if (one_hot[member]) begin
        member_number = member_number | MEMBER_BITS'(member);
      end
    end
  endfunction

  // Decode the pointer, kept as the last granted connection
  assign last_group = last_connection[INDEX_BITS-1:MEMBER_BITS];
  assign last_member = last_connection[MEMBER_BITS-1:0];

  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      group_later[group] = GROUP_BITS'(group) > last_group;
      group_current[group] = GROUP_BITS'(group) == last_group;
    end
    for (int member = 0; member < GROUP_SIZE; member++) begin
      member_later[member] = MEMBER_BITS'(member) > last_member;
    end
  end

  // Mask off connections up to the pointer
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      after_pointer[group] = eligible[group] & ({GROUP_SIZE{group_later[group]}} | ({GROUP_SIZE{group_current[group]}} & member_later));
      group_after[group] = |after_pointer[group];
      group_any[group] = |eligible[group];
    end
  end

  // Pick within every group
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    cce_picker_first #(
      .WIDTH (GROUP_SIZE)
    ) u_first_after (
      .request (after_pointer[group]),
      .first   (first_after[group])
    );

    cce_picker_first #(
      .WIDTH (GROUP_SIZE)
    ) u_first_any (
      .request (eligible[group]),
      .first   (first_any[group])
    );
  end

  // Pick the group, wrapping when nothing lies after the pointer
  cce_picker_first #(
    .WIDTH (GROUPS)
  ) u_group_after (
    .request (group_after),
    .first   (group_first_after)
  );

  cce_picker_first #(
    .WIDTH (GROUPS)
  ) u_group_any (
    .request (group_any),
    .first   (group_first_any)
  );

  assign choose_after = group_first_after & {GROUPS{!queue_full}};
  assign choose_wrap = group_first_any & {GROUPS{!queue_full && group_after == '0}};
  assign grant_valid = !queue_full && group_any != '0;

  // Combine into one grant bit per connection
  always_comb begin
    for (int group = 0; group < GROUPS; group++) begin
      grant[group] = ({GROUP_SIZE{choose_after[group]}} & first_after[group]) | ({GROUP_SIZE{choose_wrap[group]}} & first_any[group]);
    end
  end

  // Encode the granted connection
  always_comb begin
    granted_group = '0;
    granted_member = '0;
    for (int group = 0; group < GROUPS; group++) begin
      if (choose_after[group] || choose_wrap[group]) begin
        granted_group = granted_group | GROUP_BITS'(group);
      end
      if (choose_after[group]) begin
        granted_member = granted_member | member_number(first_after[group]);
      end
      if (choose_wrap[group]) begin
        granted_member = granted_member | member_number(first_any[group]);
      end
    end
  end

  assign granted_connection = {granted_group, granted_member};

  // Move the pointer and the sequence counter
  always_ff @(posedge clk) begin
    if (rst) begin
      // Start as if the last connection had been granted, so the first search begins at connection 0
      last_connection <= INDEX_BITS'(CONNECTIONS - 1);
      next_sequence <= '0;
    end else if (grant_valid) begin
      last_connection <= granted_connection;
      next_sequence <= next_sequence + 23'd1;
    end
  end

  // Queue the grant
  cce_picker_queue u_queue (
    .clk        (clk),
    .rst        (rst),
    .push       (grant_valid),
    .push_data  ({9'(granted_connection), next_sequence}),
    .full       (queue_full),
    .head_valid (queue_valid),
    .head_data  (gr_data),
    .ready      (gr_ready)
  );

  // Force gr_valid low in reset, because the queue clears only at the next edge
  assign gr_valid = queue_valid && !rst;

  // Apply the update to its own connection
  assign update_index = update_connection[INDEX_BITS-1:0];
  assign update_base = update_clear ? 6'd0 : pending[update_index];
  assign update_granted_base = 7'(update_base) + 7'd1;
  assign update_pending = update_pending_decrement > 8'(update_base) ? 6'd0 : update_base - update_pending_decrement[5:0];
  assign update_granted_pending = update_pending_decrement > 8'(update_granted_base) ? 6'd0 : 6'(update_granted_base - update_pending_decrement[6:0]);

  // Compute fields and eligibility per connection
  // Register one eligibility bit, already choosing the pending + 1 test for the connection granted in this
  // cycle. Stage 2 then needs no select on the previous grant, and half the stage 1 flops are saved.
  always_comb begin
    for (int connection = 0; connection < CONNECTIONS; connection++) begin
      logic       hit;
      logic       granted;
      logic       room;
      logic       room_after_grant;
      logic [5:0] pending_plus_one;
      hit = update_valid && update_connection == 9'(connection);
      granted = grant[connection / GROUP_SIZE][connection % GROUP_SIZE];
      pending_plus_one = pending[connection] + 6'd1;

      open_next[connection] = hit ? update_open : connection_open[connection];
      headroom_next[connection] = hit ? update_headroom : headroom[connection];
      backlog_next[connection] = backlog[connection];
      if (hit && update_backlog_write) begin
        backlog_next[connection] = update_backlog;
      end else if (hit && update_clear) begin
        backlog_next[connection] = 1'b0;
      end

      if (granted) begin
        pending_next[connection] = hit ? update_granted_pending : pending_plus_one;
      end else begin
        pending_next[connection] = hit ? update_pending : pending[connection];
      end

      room = connection_open[connection] && backlog[connection] && pending[connection] < headroom[connection];
      room_after_grant = pending_plus_one != headroom[connection];
      eligible_next[connection / GROUP_SIZE][connection % GROUP_SIZE] = room && (room_after_grant || !granted);
    end
  end

  // Register fields and eligibility
  always_ff @(posedge clk) begin
    if (rst) begin
      connection_open <= '0;
      backlog <= '0;
      pending <= '0;
      headroom <= '0;
      eligible <= '0;
    end else begin
      connection_open <= open_next;
      backlog <= backlog_next;
      pending <= pending_next;
      headroom <= headroom_next;
      eligible <= eligible_next;
    end
  end

  // Read one connection
  assign lookup_index = lookup_connection[INDEX_BITS-1:0];
  assign lookup_exists = int'(lookup_connection) < CONNECTIONS;
  assign lookup_pending = lookup_exists ? pending[lookup_index] : 6'd0;
  assign lookup_backlog = lookup_exists && backlog[lookup_index];
  assign lookup_headroom = lookup_exists ? headroom[lookup_index] : 6'd0;

endmodule
