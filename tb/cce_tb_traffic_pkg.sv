// Port scheduler stand-in for the testbench

package cce_tb_traffic_pkg;

  import cce_model_pkg::*;

  typedef struct {
    longint due;
    event_t ev;
  } timed_event_t;

  typedef struct {
    longint    cycle;
    int        connection;
    bit [22:0] sequence_number;
  } grant_record_t;

  typedef struct {
    longint cycle;
    event_t ev;
  } accept_record_t;

  // gr_ready patterns
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_TOGGLE = 2;
  localparam int READY_SPARSE = 3;

  // filler events
  localparam int FILL_NONE = 0;
  localparam int FILL_BACKLOG = 1;
  localparam int FILL_INVALID = 2;

  // xorshift generator, so that every simulator draws the same traffic
  class cce_random;
    bit [31:0] state;

    function new(int seed);
      state = 32'(seed) * 32'h9E37_79B1 ^ 32'h2545_F491;
      if (state == 0) begin
        state = 32'h1;
      end
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int range(int low, int high);
      if (high <= low) begin
        return low;
      end
      return low + int'(next() % 32'(high - low + 1));
    endfunction
  endclass

  function automatic event_t make_event(bit [1:0] kind, int conn, bit [22:0] sequence_number, int count);
    event_t ev;
    ev = '0;
    ev.kind = kind;
    ev.connection = 9'(conn);
    ev.sequence_number = sequence_number;
    ev.count = 8'(count);
    return ev;
  endfunction

  class cce_port_scheduler;
    int              port;
    cce_random       random;
    event_t          directed [$];
    timed_event_t    timed [$];
    bit              presenting;
    event_t          current;

    bit              managed [CONNECTIONS];
    bit              active [CONNECTIONS];
    int              send_delay_low [CONNECTIONS];
    int              send_delay_high [CONNECTIONS];
    int              net_delay_low [CONNECTIONS];
    int              net_delay_high [CONNECTIONS];
    bit              pair_acks [CONNECTIONS];
    bit              stash_valid [CONNECTIONS];
    bit [22:0]       stash_sequence [CONNECTIONS];
    int              backlog_mark [CONNECTIONS];
    int              granted_count [CONNECTIONS];

    grant_record_t   grants [$];
    accept_record_t  accepts [$];
    bit              log_accepts;
    longint          accepted_total;
    longint          last_accept_cycle;
    longint          granted_total;
    int              ready_mode;
    int              sparse_period;
    int              filler;
    int              filler_pointer;

    function new(int port_index, int seed);
      port = port_index;
      random = new(seed * 8 + port_index + 1);
      reset();
    endfunction

    function void reset();
      directed.delete();
      presenting = 1'b0;
      current = '0;
      reset_traffic();
      grants.delete();
      accepts.delete();
      log_accepts = 1'b0;
      accepted_total = 0;
      last_accept_cycle = 0;
      granted_total = 0;
      ready_mode = READY_HIGH;
      sparse_period = 8;
    endfunction

    // forget every connection and every scheduled event, keeping the event on the port
    function void reset_traffic();
      timed.delete();
      for (int i = 0; i < CONNECTIONS; i++) begin
        managed[i] = 1'b0;
        active[i] = 1'b0;
        stash_valid[i] = 1'b0;
        backlog_mark[i] = 0;
        granted_count[i] = 0;
        pair_acks[i] = 1'b0;
      end
      filler = FILL_NONE;
      filler_pointer = 0;
    endfunction

    function void manage(int conn, int send_low, int send_high, int net_low, int net_high, bit pair);
      managed[conn] = 1'b1;
      send_delay_low[conn] = send_low;
      send_delay_high[conn] = send_high;
      net_delay_low[conn] = net_low;
      net_delay_high[conn] = net_high;
      pair_acks[conn] = pair;
    endfunction

    function void push(event_t ev);
      directed.push_back(ev);
    endfunction

    // Put an event ahead of the one on the port. Only while ev_ready is low, so that nothing is taken twice.
    function void push_first(event_t ev);
      if (presenting) begin
        directed.push_front(current);
        presenting = 1'b0;
      end
      directed.push_front(ev);
    endfunction

    function void schedule(longint due, event_t ev);
      timed_event_t entry;
      int position;
      entry.due = due;
      entry.ev = ev;
      position = timed.size();
      while (position > 0 && timed[position - 1].due > due) begin
        position--;
      end
      timed.insert(position, entry);
    endfunction

    // start and stop a managed connection's backlog
    function void start(int conn, longint cycle);
      active[conn] = 1'b1;
      schedule(cycle, make_event(KIND_BACKLOG, conn, '0, 0));
    endfunction

    // Cancel sends that have not reached the port and hand their grants back with one idle event.
    function void stop(int conn, longint cycle);
      int returned;
      returned = 0;
      active[conn] = 1'b0;
      for (int i = timed.size() - 1; i >= 0; i--) begin
        if (timed[i].ev.kind == KIND_SEND && int'(timed[i].ev.connection) == conn) begin
          timed.delete(i);
          returned++;
        end
      end
      directed.push_back(make_event(KIND_IDLE, conn, '0, returned));
    endfunction

    // drop the acknowledgments still to come for a connection
    function void cancel_acks(int conn);
      for (int i = timed.size() - 1; i >= 0; i--) begin
        if (timed[i].ev.kind == KIND_ACK && int'(timed[i].ev.connection) == conn) begin
          timed.delete(i);
        end
      end
      stash_valid[conn] = 1'b0;
    endfunction

    // carry the next backlog change of a connection in bits 21:20 of its next send or acknowledgment
    function void mark_backlog(int conn, bit value);
      backlog_mark[conn] = value ? 2 : 1;
    endfunction

    function void flush(longint cycle);
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (stash_valid[i]) begin
          stash_valid[i] = 1'b0;
          schedule(cycle, make_event(KIND_ACK, i, stash_sequence[i], 1));
        end
      end
    endfunction

    function bit quiet();
      bit none;
      none = directed.size() == 0 && timed.size() == 0 && !presenting;
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (stash_valid[i]) begin
          none = 1'b0;
        end
      end
      return none;
    endfunction

    // event for the port in `cycle`
    function bit present(longint cycle, output event_t ev);
      int conn;
      if (!presenting) begin
        if (directed.size() > 0) begin
          current = directed.pop_front();
          presenting = 1'b1;
        end else if (timed.size() > 0 && timed[0].due <= cycle) begin
          current = timed.pop_front().ev;
          presenting = 1'b1;
          conn = int'(current.connection);
          if ((current.kind == KIND_SEND || current.kind == KIND_ACK) && conn < CONNECTIONS && backlog_mark[conn] != 0) begin
            current.backlog_valid = 1'b1;
            current.backlog = backlog_mark[conn] == 2;
            backlog_mark[conn] = 0;
          end
        end else if (filler == FILL_BACKLOG) begin
          for (int offset = 0; offset < CONNECTIONS; offset++) begin
            conn = (filler_pointer + offset) % CONNECTIONS;
            if (managed[conn] && active[conn]) begin
              current = make_event(KIND_BACKLOG, conn, '0, 0);
              presenting = 1'b1;
              filler_pointer = (conn + 1) % CONNECTIONS;
              break;
            end
          end
        end else if (filler == FILL_INVALID) begin
          current = make_event(KIND_BACKLOG, port, '0, 0);
          current.reserved = 20'h1;
          presenting = 1'b1;
        end
      end
      ev = current;
      return presenting;
    endfunction

    function void accepted(longint cycle, event_t ev);
      int conn;
      presenting = 1'b0;
      accepted_total++;
      last_accept_cycle = cycle;
      if (log_accepts) begin
        accepts.push_back('{cycle, ev});
      end
      conn = int'(ev.connection);
      if (conn >= CONNECTIONS || !managed[conn] || ev.reserved != 0) begin
        return;
      end
      if (ev.kind == KIND_SEND) begin
        if (pair_acks[conn] && !stash_valid[conn]) begin
          stash_valid[conn] = 1'b1;
          stash_sequence[conn] = ev.sequence_number;
        end else begin
          schedule(cycle + random.range(net_delay_low[conn], net_delay_high[conn]),
                   make_event(KIND_ACK, conn, ev.sequence_number, stash_valid[conn] ? 2 : 1));
          stash_valid[conn] = 1'b0;
        end
      end
    endfunction

    function void granted(longint cycle, bit [31:0] data);
      int conn;
      grant_record_t record;
      conn = int'(data[31:23]);
      record.cycle = cycle;
      record.connection = conn;
      record.sequence_number = data[22:0];
      grants.push_back(record);
      granted_total++;
      if (conn < CONNECTIONS) begin
        granted_count[conn]++;
        if (managed[conn]) begin
          if (active[conn]) begin
            schedule(cycle + random.range(send_delay_low[conn], send_delay_high[conn]),
                     make_event(KIND_SEND, conn, data[22:0], 0));
          end else begin
            schedule(cycle + 2, make_event(KIND_IDLE, conn, '0, 1));
          end
        end
      end
    endfunction

    function bit ready(longint cycle);
      case (ready_mode)
        READY_LOW: return 1'b0;
        READY_TOGGLE: return cycle[0];
        READY_SPARSE: return (cycle % sparse_period) == 0;
        default: return 1'b1;
      endcase
    endfunction

    // grants of one connection logged from `since` on
    function int grants_of(int conn, longint since);
      int total;
      total = 0;
      foreach (grants[i]) begin
        if (grants[i].connection == conn && grants[i].cycle >= since) begin
          total++;
        end
      end
      return total;
    endfunction
  endclass

  // grants, sends and acknowledgments of one ring_edge case, as the port's scheduler reports them
  class edge_record;
    int        stride;
    int        first;
    int        size;
    int        grant_index;
    int        accept_index;
    int        grants;
    int        sends;
    int        acks;
    int        stray;
    bit [22:0] last_granted;
    longint    last_stage_d;
    longint    ack_stage_d;
    bit        ack_overwritten;
    bit [22:0] ack_writer;
    longint    ack_written;
    int        in_flight [];
    bit [22:0] outstanding [$];
    int        owner [bit [22:0]];
    longint    sent [bit [22:0]];
    bit [22:0] writer [int];
    longint    written [int];

    function new(int k, int first_connection, int connections, cce_port_scheduler port);
      stride = k;
      first = first_connection;
      size = connections;
      grant_index = port.grants.size();
      accept_index = port.accepts.size();
      grants = 0;
      sends = 0;
      acks = 0;
      stray = 0;
      last_stage_d = 0;
      ack_stage_d = 0;
      ack_overwritten = 1'b0;
      in_flight = new[connections];
    endfunction

    function int slot_of(bit [22:0] sequence_number);
      return int'((sequence_number >> stride) & 23'd511);
    endfunction

    // send every new grant at once and note the stage D cycle of every event taken
    function void take(cce_port_scheduler port);
      grant_record_t grant;
      accept_record_t taken;
      longint stage_d;
      int index;
      while (grant_index < port.grants.size()) begin
        grant = port.grants[grant_index];
        grant_index++;
        index = grant.connection - first;
        if (index < 0 || index >= size) begin
          stray++;
          continue;
        end
        outstanding.push_back(grant.sequence_number);
        owner[grant.sequence_number] = index;
        last_granted = grant.sequence_number;
        grants++;
        port.push(make_event(KIND_SEND, grant.connection, grant.sequence_number, 0));
      end
      while (accept_index < port.accepts.size()) begin
        taken = port.accepts[accept_index];
        accept_index++;
        stage_d = (taken.cycle + 1 > last_stage_d + 1) ? taken.cycle + 1 : last_stage_d + 1;
        last_stage_d = stage_d;
        index = int'(taken.ev.connection) - first;
        if (index < 0 || index >= size) begin
          continue;
        end
        if (taken.ev.kind == KIND_SEND) begin
          sends++;
          in_flight[index]++;
          sent[taken.ev.sequence_number] = stage_d;
          if (sequence_sampled(taken.ev.sequence_number, stride)) begin
            writer[slot_of(taken.ev.sequence_number)] = taken.ev.sequence_number;
            written[slot_of(taken.ev.sequence_number)] = stage_d;
          end
        end else if (taken.ev.kind == KIND_ACK) begin
          acks++;
          ack_stage_d = stage_d;
          ack_overwritten = sequence_sampled(taken.ev.sequence_number, stride) &&
                            writer.exists(slot_of(taken.ev.sequence_number)) &&
                            writer[slot_of(taken.ev.sequence_number)] != taken.ev.sequence_number;
          if (ack_overwritten) begin
            ack_writer = writer[slot_of(taken.ev.sequence_number)];
            ack_written = written[slot_of(taken.ev.sequence_number)];
          end
          in_flight[index] = (in_flight[index] > int'(taken.ev.count)) ? in_flight[index] - int'(taken.ev.count) : 0;
        end
      end
    endfunction

    // name the writer of the last acknowledgment's slot when a sampled sequence found another sequence's entry
    function string slot_note(bit [22:0] sequence_number);
      if (!ack_overwritten) begin
        return "";
      end
      return $sformatf(" (slot %0d last written by sequence %0d of connection %0d, %0d cycles before)",
                       slot_of(sequence_number), ack_writer, first + owner[ack_writer], ack_stage_d - ack_written);
    endfunction
  endclass

endpackage
