// Congestion-control reference model

`ifndef CONNECTIONS
`define CONNECTIONS 256
`endif

package cce_model_pkg;

  localparam int CONNECTIONS = `CONNECTIONS;
  localparam int PORTS = 8;
  localparam int PROFILES = 16;
  localparam int RING_ENTRIES = 512;
  localparam int RING_BITS = 9;
  localparam int WRITE_STAGE = 7;
  localparam int FORWARD_DEPTH = 7;
  localparam longint unsigned TIME_MASK = 64'h7F_FFFF;
  localparam longint unsigned WINDOW_LIMIT = 64'hFFF_FFFF;
  localparam longint unsigned WINDOW_ONE = 64'h1_0000;
  localparam longint unsigned WINDOW_TOP = 64'hFFF_0000;

  // event kinds
  localparam bit [1:0] KIND_SEND = 2'd0;
  localparam bit [1:0] KIND_ACK = 2'd1;
  localparam bit [1:0] KIND_BACKLOG = 2'd2;
  localparam bit [1:0] KIND_IDLE = 2'd3;

  // command codes
  localparam bit [3:0] OP_SETUP = 4'd1;
  localparam bit [3:0] OP_TEARDOWN = 4'd2;
  localparam bit [3:0] OP_RELEASE = 4'd3;
  localparam bit [3:0] OP_QUERY = 4'd4;
  localparam bit [3:0] OP_INJECT = 4'd5;
  localparam bit [3:0] OP_PROFILE = 4'd6;
  localparam bit [3:0] OP_PORT = 4'd7;

  // command status
  localparam bit [1:0] STATUS_DONE = 2'd0;
  localparam bit [1:0] STATUS_REFUSED = 2'd1;
  localparam bit [1:0] STATUS_UNCORRECTABLE = 2'd2;

  // connection states
  localparam bit [1:0] STATE_FREE = 2'd0;
  localparam bit [1:0] STATE_OPEN = 2'd1;
  localparam bit [1:0] STATE_CLOSING = 2'd2;

  // counter indices
  localparam int STAT_SENDS = 0;
  localparam int STAT_ACKS = 1;
  localparam int STAT_NO_SAMPLE = 2;
  localparam int STAT_CUTS = 3;
  localparam int STAT_DROPPED = 4;
  localparam int STAT_CORRECTED = 5;
  localparam int STAT_UNCORRECTABLE = 6;
  localparam int STAT_GRANTS = 7;

  // error word classes
  localparam int ECC_CLEAN = 0;
  localparam int ECC_CORRECTED = 1;
  localparam int ECC_UNCORRECTABLE = 2;

  typedef struct packed {
    bit [1:0]  kind;
    bit [8:0]  connection;
    bit [22:0] sequence_number;
    bit [7:0]  count;
    bit        backlog_valid;
    bit        backlog;
    bit [19:0] reserved;
  } event_t;

  typedef struct packed {
    bit        reserved;
    bit [27:0] ceiling;
    bit [27:0] floor;
    bit [7:0]  max_cut;
    bit [7:0]  gain;
    bit [7:0]  step;
    bit [22:0] target;
  } profile_t;

  typedef struct packed {
    bit [3:0]  reserved;
    bit        cut_pending;
    bit [22:0] last_cut;
    bit [22:0] last_ack;
    bit [22:0] last_send;
    bit [11:0] in_flight;
    bit [27:0] window;
    bit [3:0]  profile;
    bit [1:0]  state;
  } state_word_t;

  // check reporting
  int error_count = 0;
  int check_count = 0;

  function automatic void fail(string name, string detail);
    error_count++;
    if (error_count <= 40) begin
      $display("CHECK FAIL %s: %s (at %0t)", name, detail, $time);
    end
  endfunction

  function automatic void check(bit condition, string name, string detail);
    check_count++;
    if (!condition) begin
      fail(name, detail);
    end
  endfunction

  // window arithmetic

  function automatic longint unsigned reciprocal(longint unsigned index);
    longint unsigned divisor;
    divisor = 64 + index;
    return ((64'd1 << 23) + divisor) / (2 * divisor);
  endfunction

  function automatic int lead(longint unsigned value);
    for (int i = 63; i >= 0; i--) begin
      if (value[i]) begin
        return i;
      end
    end
    return -1;
  endfunction

  function automatic longint unsigned window_increase(longint unsigned window, longint unsigned step,
                                                      longint unsigned count);
    int top;
    longint unsigned index;
    top = lead(window);
    if (top < 16) begin
      top = 16;
    end
    index = (window < WINDOW_ONE) ? 64'd0 : ((window >> (top - 6)) & 64'd63);
    return (step * count * reciprocal(index)) >> (top - 12);
  endfunction

  function automatic longint unsigned window_cut(longint unsigned window, longint unsigned rtt, profile_t profile);
    longint unsigned excess;
    longint unsigned index;
    longint unsigned scaled_gain;
    longint unsigned normalised;
    longint unsigned fraction;
    longint unsigned limit;
    int top;
    excess = rtt - longint'(profile.target);
    top = lead(rtt);
    if (top >= 6) begin
      index = (rtt >> (top - 6)) & 64'd63;
    end else begin
      index = (rtt << (6 - top)) & 64'd63;
    end
    scaled_gain = longint'(profile.gain) * reciprocal(index);
    normalised = (excess << 10) >> top;
    fraction = (normalised * scaled_gain) >> 18;
    limit = longint'(profile.max_cut) << 8;
    if (fraction > limit) begin
      fraction = limit;
    end
    return (window * fraction) >> 16;
  endfunction

  function automatic longint unsigned clamp_window(longint unsigned value, profile_t profile);
    if (value < longint'(profile.floor)) begin
      value = longint'(profile.floor);
    end
    if (value > longint'(profile.ceiling)) begin
      value = longint'(profile.ceiling);
    end
    return value;
  endfunction

  function automatic int headroom_of(longint unsigned window, int in_flight);
    int room;
    room = int'((window + 64'hFFFF) >> 16) - in_flight;
    if (room < 0) begin
      room = 0;
    end
    if (room > 63) begin
      room = 63;
    end
    return room;
  endfunction

  // A sequence is sampled when the k-bit digits of its low 9 + k bits XOR to zero, the top digit zero-extended.
  // Those are the bits of its ring slot and of its place in the group, so every group that writes a slot samples
  // the same place, and a slot is written again exactly 512 x 2^k sequences later. Each group of 2^k sequences
  // still holds exactly one sampled sequence, at a place that moves with the group's higher digits.
  function automatic bit sequence_sampled(bit [22:0] sequence_number, int stride);
    bit [22:0] low_bits;
    bit [2:0] digits;
    bit [2:0] mask;
    if (stride == 0) begin
      return 1'b1;
    end
    mask = 3'((1 << stride) - 1);
    low_bits = sequence_number & 23'((1 << (RING_BITS + stride)) - 1);
    digits = '0;
    for (int low = 0; low < RING_BITS + stride; low += stride) begin
      digits ^= 3'(low_bits >> low) & mask;
    end
    return digits == 0;
  endfunction

  function automatic bit profile_valid(profile_t profile);
    return profile.floor >= 28'h001_0000 && profile.floor <= profile.ceiling && profile.ceiling <= 28'hFFF_0000;
  endfunction

  // SEC-DED (128,120)

  function automatic bit [127:0] secded_encode(bit [119:0] data);
    bit [6:0] check_bits;
    int index;
    check_bits = '0;
    index = 0;
    for (int position = 1; position < 128; position++) begin
      if ((position & (position - 1)) != 0) begin
        if (data[index]) begin
          check_bits ^= position[6:0];
        end
        index++;
      end
    end
    return {^{data, check_bits}, check_bits, data};
  endfunction

  function automatic int secded_decode(bit [127:0] word, output bit [119:0] data);
    bit [6:0] syndrome;
    int index;
    int position;
    syndrome = '0;
    index = 0;
    for (position = 1; position < 128; position++) begin
      if ((position & (position - 1)) == 0) begin
        if (word[120 + $clog2(position)]) begin
          syndrome ^= position[6:0];
        end
      end else begin
        if (word[index]) begin
          syndrome ^= position[6:0];
        end
        index++;
      end
    end
    data = word[119:0];
    if (!(^word)) begin
      return (syndrome == 0) ? ECC_CLEAN : ECC_UNCORRECTABLE;
    end
    position = int'(syndrome);
    if (position != 0 && (position & (position - 1)) != 0) begin
      index = position - $clog2(position + 1) - 1;
      data[index] = !data[index];
    end
    return ECC_CORRECTED;
  endfunction

  function automatic bit [31:0] beat_zero(bit [3:0] op, bit [1:0] status, state_word_t word, bit backlog,
                                          int pending);
    return {op, status, word.state, word.profile, word.cut_pending, backlog, 6'(pending), word.in_flight};
  endfunction

  // time base as seen by the slices, in epochs that start at a core reset or a time load
  class cce_time_model;
    longint offset [$];
    bit exact [$];
    int epoch;

    function new();
      epoch = -1;
    endfunction

    function void start_epoch(longint estimate);
      offset.push_back(estimate);
      exact.push_back(1'b0);
      epoch = offset.size() - 1;
    endfunction

    function bit [22:0] value(longint cycle, int at_epoch);
      if (at_epoch < 0) begin
        return '0;
      end
      return 23'((cycle + offset[at_epoch]) & TIME_MASK);
    endfunction

    function bit known(int at_epoch);
      return at_epoch < 0 || exact[at_epoch];
    endfunction

    // Take the offset from the first exact reading of an epoch. A reading far from the estimate means that
    // the time base does not count clk cycles.
    function void calibrate(int at_epoch, longint cycle, bit [22:0] seen);
      longint measured;
      longint distance;
      if (at_epoch < 0 || exact[at_epoch]) begin
        return;
      end
      distance = (longint'(seen) - ((cycle + offset[at_epoch]) & TIME_MASK)) & TIME_MASK;
      if (distance >= 64'h40_0000) begin
        distance = distance - 64'h80_0000;
      end
      measured = offset[at_epoch] + distance;
      check(distance >= -400 && distance <= 400, "time_base",
            $sformatf("time base offset %0d cycles from the expected value", distance));
      offset[at_epoch] = measured;
      exact[at_epoch] = 1'b1;
    endfunction
  endclass

  // one connection's state word and its forwarding history
  class cce_connection;
    bit [1:0]        state;
    bit [3:0]        profile;
    longint unsigned window;
    int              in_flight;
    bit [22:0]       last_send;
    bit [22:0]       last_ack;
    bit              cut_pending;
    longint          last_cut_cycle;
    int              last_cut_epoch;
    bit [127:0]      flip;
    bit              error_closed;
    longint unsigned stored_window;
    longint          history_cycle [$];
    longint unsigned history_window [$];

    function new();
      clear();
      flip = '0;
      stored_window = 0;
    endfunction

    function void clear();
      state = STATE_FREE;
      profile = '0;
      window = 0;
      in_flight = 0;
      last_send = '0;
      last_ack = '0;
      cut_pending = 1'b0;
      last_cut_cycle = 0;
      last_cut_epoch = -1;
      error_closed = 1'b0;
    endfunction

    function cce_connection copy();
      cce_connection other;
      other = new();
      other.state = state;
      other.profile = profile;
      other.window = window;
      other.in_flight = in_flight;
      other.last_send = last_send;
      other.last_ack = last_ack;
      other.cut_pending = cut_pending;
      other.last_cut_cycle = last_cut_cycle;
      other.last_cut_epoch = last_cut_epoch;
      other.flip = flip;
      other.error_closed = error_closed;
      other.stored_window = stored_window;
      other.history_cycle = history_cycle;
      other.history_window = history_window;
      return other;
    endfunction

    // window in the state memory when an event reads it in stage D
    function longint unsigned window_as_read(longint cycle);
      while (history_cycle.size() > 0 && history_cycle[0] <= cycle - (FORWARD_DEPTH + 1)) begin
        stored_window = history_window.pop_front();
        void'(history_cycle.pop_front());
      end
      return stored_window;
    endfunction

    function bit written_since(longint cycle);
      return history_cycle.size() > 0 && history_cycle[history_cycle.size() - 1] > cycle - (FORWARD_DEPTH + 1);
    endfunction

    function void written(longint cycle);
      history_cycle.push_back(cycle);
      history_window.push_back(window);
    endfunction

    function void settle();
      stored_window = window;
      history_cycle.delete();
      history_window.delete();
    endfunction

    function state_word_t word(cce_time_model timebase);
      state_word_t result;
      result = '0;
      result.state = state;
      result.profile = profile;
      result.window = 28'(window);
      result.in_flight = 12'(in_flight);
      result.last_send = last_send;
      result.last_ack = last_ack;
      result.last_cut = timebase.value(last_cut_cycle, last_cut_epoch);
      result.cut_pending = cut_pending;
      return result;
    endfunction

    function int ecc_class(cce_time_model timebase);
      bit [119:0] data;
      return secded_decode(secded_encode(word(timebase)) ^ flip, data);
    endfunction

  endclass

  typedef struct {
    bit         is_command;
    event_t     ev;
    longint     accepted;
    longint     stage_d;
    bit [3:0]   op;
    int         connection;
    bit [103:0] data;
  } pipe_item_t;

  typedef struct {
    longint cycle;
    int     connection;
    bit     write_open;
    bit     open;
    bit     write_headroom;
    int     headroom;
    bit     write_backlog;
    bit     backlog;
    int     decrement;
    bit     clear;
  } picker_update_t;

  typedef struct {
    event_t ev;
    longint stage_d;
    int     epoch;
    bit     sample;
    longint rtt;
    bit     ambiguous;
    int     headroom;
  } journal_entry_t;

  // one slice: state words, ring, picker, counters, and the order of events and commands
  class cce_slice_model;
    int              port;
    cce_time_model   timebase;
    cce_connection   connection [CONNECTIONS];
    profile_t        profile [PROFILES];
    int              stride;

    bit [8:0]        ring_connection [RING_ENTRIES];
    longint          ring_cycle [RING_ENTRIES];
    int              ring_epoch [RING_ENTRIES];

    bit              open [CONNECTIONS];
    bit              backlog [CONNECTIONS];
    int              pending [CONNECTIONS];
    int              headroom [CONNECTIONS];
    bit              eligible [CONNECTIONS];
    bit              eligible_again [CONNECTIONS];
    int              eligible_count;
    int              changed [$];
    bit              changed_flag [CONNECTIONS];
    int              last_granted;
    int              pointer;
    bit [22:0]       next_sequence;
    bit [31:0]       output_queue [$];

    pipe_item_t      items [$];
    picker_update_t  updates [$];
    longint          last_stage_d;
    longint          current_cycle;

    longint unsigned count [8];
    bit              irq_corrected;
    bit              irq_uncorrectable;
    bit              trace;

    // last command's response
    bit              response_ready;
    bit [31:0]       response [5];
    bit [1:0]        response_status;
    int              response_connection;
    int              response_pending_low;
    int              response_pending_high;
    bit [3:0]        response_op;
    cce_connection   candidate [$];
    int              candidate_cuts [$];
    int              main_cuts;
    int              response_headroom_alternative;
    longint          response_cut_cycle;
    int              response_cut_epoch;

    // profile commit in progress
    bit              transition_active;
    int              transition_index;
    profile_t        transition_old;
    profile_t        transition_new;
    bit              journal_active [CONNECTIONS];
    cce_connection   journal_start [CONNECTIONS];
    journal_entry_t  journal [CONNECTIONS][$];
    int              journal_cuts [CONNECTIONS];

    function new(int port_index, cce_time_model common_timebase);
      port = port_index;
      timebase = common_timebase;
      for (int i = 0; i < CONNECTIONS; i++) begin
        connection[i] = new();
      end
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < CONNECTIONS; i++) begin
        connection[i].clear();
        connection[i].flip = '0;
        connection[i].settle();
        open[i] = 1'b0;
        backlog[i] = 1'b0;
        pending[i] = 0;
        headroom[i] = 0;
        eligible[i] = 1'b0;
        eligible_again[i] = 1'b0;
        changed_flag[i] = 1'b0;
        journal_active[i] = 1'b0;
        journal[i].delete();
      end
      for (int i = 0; i < PROFILES; i++) begin
        profile[i] = '0;
      end
      for (int i = 0; i < RING_ENTRIES; i++) begin
        ring_connection[i] = 9'd511;
        ring_cycle[i] = 0;
        ring_epoch[i] = -1;
      end
      for (int i = 0; i < 8; i++) begin
        count[i] = 0;
      end
      stride = 0;
      eligible_count = 0;
      changed.delete();
      last_granted = -1;
      pointer = 0;
      next_sequence = '0;
      output_queue.delete();
      items.delete();
      updates.delete();
      last_stage_d = -1000;
      irq_corrected = 1'b0;
      irq_uncorrectable = 1'b0;
      trace = 1'b0;
      response_ready = 1'b0;
      response_connection = -1;
      transition_active = 1'b0;
      candidate.delete();
      candidate_cuts.delete();
    endfunction

    function bit busy();
      return items.size() > 0 || updates.size() > 0;
    endfunction

    // ordering of accepted events and commands

    function longint accept_event(event_t ev, longint cycle);
      pipe_item_t item;
      item.is_command = 1'b0;
      item.ev = ev;
      item.accepted = cycle;
      item.stage_d = (cycle + 1 > last_stage_d + 1) ? cycle + 1 : last_stage_d + 1;
      item.op = '0;
      item.connection = 0;
      item.data = '0;
      last_stage_d = item.stage_d;
      items.push_back(item);
      if (ev.kind == KIND_ACK) begin
        check(item.stage_d - cycle <= 2, "ack_to_picker",
              $sformatf("port %0d acknowledgment accepted in cycle %0d reaches stage D in cycle %0d, more than one event ahead of it",
                        port, cycle, item.stage_d));
      end
      return item.stage_d;
    endfunction

    // A command enters stage D after the pipeline has drained, so only its place among events matters.
    function void accept_command(bit [3:0] op, int conn, bit [103:0] data, longint cycle);
      pipe_item_t item;
      item.is_command = 1'b1;
      item.ev = '0;
      item.accepted = cycle;
      item.stage_d = (cycle > last_stage_d + WRITE_STAGE + 1) ? cycle : last_stage_d + WRITE_STAGE + 1;
      item.op = op;
      item.connection = conn;
      item.data = data;
      last_stage_d = item.stage_d;
      items.push_back(item);
      response_ready = 1'b0;
    endfunction

    // profiles

    function void write_profile(int index, profile_t value);
      profile[index] = value;
    endfunction

    function void begin_profile(int index, profile_t value);
      transition_active = 1'b1;
      transition_index = index;
      transition_old = profile[index];
      transition_new = value;
      for (int i = 0; i < CONNECTIONS; i++) begin
        if (connection[i].state != STATE_FREE && connection[i].profile == index[3:0] && !journal_active[i]) begin
          journal_active[i] = 1'b1;
          journal_start[i] = connection[i].copy();
          journal[i].delete();
          journal_cuts[i] = 0;
        end
      end
    endfunction

    function void end_profile();
      if (transition_active) begin
        profile[transition_index] = transition_new;
        transition_active = 1'b0;
      end
    endfunction

    function profile_t profile_for(int index, output bit ambiguous);
      ambiguous = transition_active && index == transition_index;
      return profile[index];
    endfunction

    // acknowledgment update rule, true for a cut
    function bit apply_ack(cce_connection c, event_t ev, longint cycle, int epoch, bit sample, longint rtt,
                           longint unsigned read_window, profile_t prof);
      longint unsigned increase;
      longint unsigned cut;
      longint unsigned sum;
      longint elapsed;
      bit elapsed_exact;
      bit due;
      bit did_cut;
      did_cut = 1'b0;
      due = 1'b0;
      if (ev.count >= c.in_flight) begin
        c.in_flight = 0;
      end else begin
        c.in_flight = c.in_flight - ev.count;
      end
      c.last_ack = ev.sequence_number;
      if (sample) begin
        if (c.last_cut_epoch == epoch) begin
          elapsed = (cycle - c.last_cut_cycle) & TIME_MASK;
          elapsed_exact = 1'b1;
        end else begin
          elapsed = longint'((timebase.value(cycle, epoch) - timebase.value(c.last_cut_cycle, c.last_cut_epoch)) &
                             23'h7F_FFFF);
          elapsed_exact = timebase.known(epoch) && timebase.known(c.last_cut_epoch);
        end
        due = elapsed >= rtt;
        if (c.cut_pending && !elapsed_exact) begin
          check(elapsed - rtt > 400 || rtt - elapsed > 400, "model_time",
                $sformatf("port %0d: time since the last cut is uncertain near the round trip", port));
        end
        if (rtt > longint'(prof.target)) begin
          if (!c.cut_pending || due) begin
            cut = window_cut(read_window, rtt, prof);
            c.window = clamp_window((c.window > cut) ? c.window - cut : 0, prof);
            c.last_cut_cycle = cycle;
            c.last_cut_epoch = epoch;
            did_cut = 1'b1;
          end
        end else begin
          increase = window_increase(read_window, prof.step, ev.count);
          sum = c.window + increase;
          if (sum > WINDOW_LIMIT) begin
            sum = WINDOW_LIMIT;
          end
          c.window = clamp_window(sum, prof);
        end
      end
      c.cut_pending = did_cut || (c.cut_pending && (!sample || !due) && c.in_flight != 0);
      return did_cut;
    endfunction

    // A sequence is in range while it is among the last 512 x 2^k granted. A send outside the range writes no ring
    // entry, because its slot already belongs to the sequence 512 x 2^k after it.
    function bit in_range(bit [22:0] sequence_number);
      return ((next_sequence - 23'd1 - sequence_number) & 23'h7F_FFFF) < (23'd512 << stride);
    endfunction

    function void apply_send(cce_connection c, event_t ev);
      if (c.in_flight < 4095) begin
        c.in_flight = c.in_flight + 1;
      end
      c.last_send = ev.sequence_number;
    endfunction

    function void schedule_update(picker_update_t update);
      updates.push_back(update);
    endfunction

    function picker_update_t blank_update(int conn, longint cycle);
      picker_update_t update;
      update.cycle = cycle;
      update.connection = conn;
      update.write_open = 1'b0;
      update.open = 1'b0;
      update.write_headroom = 1'b0;
      update.headroom = 0;
      update.write_backlog = 1'b0;
      update.backlog = 1'b0;
      update.decrement = 0;
      update.clear = 1'b0;
      return update;
    endfunction

    function void process_event(pipe_item_t item);
      event_t ev;
      longint d;
      int conn;
      int epoch;
      int ecc;
      int slot;
      bit sample;
      bit ambiguous;
      bit did_cut;
      longint rtt;
      longint unsigned read_window;
      profile_t prof;
      cce_connection c;
      picker_update_t update;
      journal_entry_t entry;

      ev = item.ev;
      d = item.stage_d;
      conn = int'(ev.connection);
      epoch = timebase.epoch;

      // format checks in stage D
      if (ev.reserved != 0 || ((ev.kind == KIND_BACKLOG || ev.kind == KIND_IDLE) && (ev.backlog_valid || ev.backlog)) ||
          conn >= CONNECTIONS) begin
        count[STAT_DROPPED]++;
        return;
      end
      c = connection[conn];

      // error check of the word as read
      if (c.flip != 0) begin
        check(!c.written_since(d), "model_scope",
              $sformatf("port %0d connection %0d: event reads a word with an injected error behind another event", port, conn));
        ecc = c.ecc_class(timebase);
        if (ecc == ECC_UNCORRECTABLE) begin
          count[STAT_DROPPED]++;
          count[STAT_UNCORRECTABLE]++;
          irq_uncorrectable = 1'b1;
          c.clear();
          c.state = STATE_CLOSING;
          c.error_closed = 1'b1;
          c.flip = '0;
          c.written(d);
          update = blank_update(conn, d + WRITE_STAGE);
          update.write_open = 1'b1;
          update.open = 1'b0;
          schedule_update(update);
          check(!journal_active[conn], "model_scope", "uncorrectable error on a connection under a profile change");
          return;
        end
        if (ecc == ECC_CORRECTED) begin
          count[STAT_CORRECTED]++;
          irq_corrected = 1'b1;
          check(c.state != STATE_FREE, "model_scope", "corrected error on a free connection");
          c.flip = '0;
        end
      end
      if (c.state == STATE_FREE) begin
        count[STAT_DROPPED]++;
        return;
      end

      update = blank_update(conn, d + WRITE_STAGE);
      read_window = c.window_as_read(d);
      prof = profile_for(int'(c.profile), ambiguous);
      sample = 1'b0;
      rtt = 0;
      did_cut = 1'b0;
      case (ev.kind)
        KIND_SEND: begin
          apply_send(c, ev);
          count[STAT_SENDS]++;
          update.decrement = 1;
          if (sequence_sampled(ev.sequence_number, stride) && in_range(ev.sequence_number)) begin
            slot = int'((ev.sequence_number >> stride) & 23'd511);
            ring_connection[slot] = ev.connection;
            ring_cycle[slot] = d;
            ring_epoch[slot] = epoch;
          end
        end
        KIND_ACK: begin
          count[STAT_ACKS]++;
          slot = int'((ev.sequence_number >> stride) & 23'd511);
          sample = sequence_sampled(ev.sequence_number, stride) && ring_connection[slot] == ev.connection &&
                   in_range(ev.sequence_number);
          if (sample) begin
            if (ring_epoch[slot] == epoch) begin
              rtt = (d - ring_cycle[slot]) & TIME_MASK;
            end else begin
              fail("model_scope", $sformatf("port %0d connection %0d: round trip spans a time base change", port, conn));
              sample = 1'b0;
            end
          end
          if (!sample) begin
            count[STAT_NO_SAMPLE]++;
          end
          did_cut = apply_ack(c, ev, d, epoch, sample, rtt, read_window, prof);
          if (did_cut) begin
            count[STAT_CUTS]++;
          end
        end
        KIND_BACKLOG: begin
          update.write_backlog = 1'b1;
          update.backlog = 1'b1;
        end
        default: begin
          update.write_backlog = 1'b1;
          update.backlog = 1'b0;
          update.decrement = int'(ev.count);
        end
      endcase
      if ((ev.kind == KIND_SEND || ev.kind == KIND_ACK) && ev.backlog_valid) begin
        update.write_backlog = 1'b1;
        update.backlog = ev.backlog;
      end
      c.written(d);
      update.write_open = 1'b1;
      update.open = c.state == STATE_OPEN;
      update.write_headroom = 1'b1;
      update.headroom = headroom_of(c.window, c.in_flight);
      schedule_update(update);
      if (trace) begin
        $display("trace port %0d D %0d: kind %0d connection %0d sequence %0d count %0d sample %0b rtt %0d window %07h in flight %0d headroom %0d",
                 port, d, ev.kind, conn, ev.sequence_number, ev.count, sample, rtt, c.window, c.in_flight, update.headroom);
      end

      // record for a later choice between old and new profile
      if (journal_active[conn] && (ev.kind == KIND_SEND || ev.kind == KIND_ACK)) begin
        entry.ev = ev;
        entry.stage_d = d;
        entry.epoch = epoch;
        entry.sample = sample;
        entry.rtt = rtt;
        entry.ambiguous = ambiguous;
        entry.headroom = update.headroom;
        journal[conn].push_back(entry);
        if (did_cut) begin
          journal_cuts[conn]++;
        end
      end
    endfunction

    // replay a connection's journal with the first `switch_at` uncertain events on the old profile
    function cce_connection replay(int conn, int switch_at, output int cuts, output bit consistent);
      cce_connection c;
      int uncertain;
      longint unsigned read_window;
      profile_t prof;
      c = journal_start[conn].copy();
      cuts = 0;
      consistent = 1'b1;
      uncertain = 0;
      for (int i = 0; i < journal[conn].size(); i++) begin
        read_window = c.window_as_read(journal[conn][i].stage_d);
        if (journal[conn][i].ev.kind == KIND_SEND) begin
          apply_send(c, journal[conn][i].ev);
        end else begin
          if (journal[conn][i].ambiguous) begin
            prof = (uncertain < switch_at) ? transition_old : transition_new;
            uncertain++;
          end else begin
            prof = profile[int'(c.profile)];
          end
          if (apply_ack(c, journal[conn][i].ev, journal[conn][i].stage_d, journal[conn][i].epoch,
                        journal[conn][i].sample, journal[conn][i].rtt, read_window, prof)) begin
            cuts++;
          end
        end
        c.written(journal[conn][i].stage_d);
        if (headroom_of(c.window, c.in_flight) != journal[conn][i].headroom) begin
          consistent = 1'b0;
        end
      end
      return c;
    endfunction

    function int uncertain_events(int conn);
      int total;
      total = 0;
      for (int i = 0; i < journal[conn].size(); i++) begin
        if (journal[conn][i].ambiguous && journal[conn][i].ev.kind == KIND_ACK) begin
          total++;
        end
      end
      return total;
    endfunction

    function void build_response(bit [3:0] op, bit [1:0] status, int conn, cce_connection c, bit backlog_value,
                                 int pending_value, int headroom_value);
      state_word_t word;
      word = c.word(timebase);
      response[0] = beat_zero(op, status, word, backlog_value, pending_value);
      response[1] = {4'd0, word.window};
      response[2] = {9'd0, word.last_send};
      response[3] = {9'd0, word.last_ack};
      response[4] = {3'd0, 6'(headroom_value), word.last_cut};
      response_status = status;
      response_connection = conn;
      response_op = op;
      response_pending_low = pending_value;
      response_pending_high = pending_value;
      response_cut_cycle = c.last_cut_cycle;
      response_cut_epoch = c.last_cut_epoch;
    endfunction

    function void process_command(pipe_item_t item);
      bit [3:0] op;
      int conn;
      int ecc;
      int headroom_value;
      bit [1:0] status;
      cce_connection c;
      picker_update_t update;
      op = item.op;
      conn = item.connection;
      status = STATUS_DONE;
      response_headroom_alternative = -1;
      candidate.delete();
      candidate_cuts.delete();

      // every connection's word is settled once the pipeline has drained
      for (int i = 0; i < CONNECTIONS; i++) begin
        connection[i].settle();
      end

      if (conn >= CONNECTIONS || !(op inside {OP_SETUP, OP_TEARDOWN, OP_RELEASE, OP_QUERY, OP_INJECT, OP_PORT})) begin
        response = '{default: '0};
        response[0] = {op, STATUS_REFUSED, 26'd0};
        response_status = STATUS_REFUSED;
        response_connection = -1;
        response_op = op;
        response_ready = 1'b1;
        return;
      end
      if (op == OP_PORT) begin
        stride = int'(item.data[1:0]);
        response = '{default: '0};
        response[0] = {op, STATUS_DONE, 26'd0};
        response_status = STATUS_DONE;
        response_connection = -1;
        response_op = op;
        response_ready = 1'b1;
        return;
      end

      c = connection[conn];
      update = blank_update(conn, item.stage_d);
      if (op != OP_RELEASE && c.flip != 0) begin
        ecc = c.ecc_class(timebase);
        if (ecc == ECC_UNCORRECTABLE) begin
          count[STAT_UNCORRECTABLE]++;
          irq_uncorrectable = 1'b1;
          headroom_value = headroom[conn];
          c.clear();
          c.state = STATE_CLOSING;
          c.error_closed = 1'b1;
          c.flip = '0;
          c.settle();
          update.write_open = 1'b1;
          update.open = 1'b0;
          schedule_update(update);
          build_response(op, STATUS_UNCORRECTABLE, conn, c, backlog[conn], pending[conn], headroom_value);
          response_headroom_alternative = 0;
          response_ready = 1'b1;
          return;
        end
        if (ecc == ECC_CORRECTED) begin
          count[STAT_CORRECTED]++;
          irq_corrected = 1'b1;
        end
      end

      // The bench only knows a command's picker write to within a few cycles, so the connection must not be eligible.
      if (op == OP_TEARDOWN || op == OP_RELEASE) begin
        check(!(open[conn] && backlog[conn] && pending[conn] < headroom[conn]) && !eligible[conn], "model_scope",
              $sformatf("port %0d connection %0d: eligible when a command changes its open bit", port, conn));
      end

      if (journal_active[conn]) begin
        check(op == OP_QUERY, "model_scope", "command other than a query on a connection under a profile change");
        for (int k = 0; k <= uncertain_events(conn); k++) begin
          int cuts;
          bit consistent;
          cce_connection variant;
          variant = replay(conn, k, cuts, consistent);
          if (consistent) begin
            candidate.push_back(variant);
            candidate_cuts.push_back(cuts);
          end
        end
        main_cuts = journal_cuts[conn];
      end

      case (op)
        OP_SETUP: begin
          if (c.state == STATE_FREE || (c.state == STATE_CLOSING && c.in_flight == 0 && pending[conn] == 0)) begin
            c.clear();
            c.state = STATE_OPEN;
            c.profile = item.data[31:28];
            c.window = longint'(item.data[27:0]);
            update.clear = 1'b1;
            update.write_open = 1'b1;
            update.open = 1'b1;
            update.write_headroom = 1'b1;
            update.headroom = headroom_of(c.window, 0);
          end else begin
            status = STATUS_REFUSED;
          end
        end
        OP_TEARDOWN: begin
          if (c.state == STATE_FREE) begin
            status = STATUS_REFUSED;
          end else begin
            c.state = STATE_CLOSING;
            update.write_open = 1'b1;
            update.open = 1'b0;
          end
        end
        OP_RELEASE: begin
          c.clear();
          update.clear = 1'b1;
          update.write_open = 1'b1;
          update.open = 1'b0;
          update.write_headroom = 1'b1;
          update.headroom = 0;
        end
        default: begin
        end
      endcase
      c.flip = '0;
      if (op == OP_INJECT) begin
        c.flip[item.data[6:0]] = 1'b1;
        if (item.data[14]) begin
          c.flip[item.data[13:7]] = !c.flip[item.data[13:7]];
        end
      end
      c.settle();
      schedule_update(update);
      build_response(op, status, conn, c,
                     update.clear ? 1'b0 : backlog[conn],
                     update.clear ? 0 : pending[conn],
                     update.write_headroom ? update.headroom : headroom[conn]);
      if (c.error_closed) begin
        response_headroom_alternative = headroom_of(c.window, c.in_flight);
      end
      response_ready = 1'b1;
    endfunction

    // Check a response. The pending count may move while the command is in flight. Beats left out of
    // `read_beats` were not read and are not compared.
    function void check_response(bit [31:0] seen [5], string name, bit [4:0] read_beats = 5'b11111);
      bit [31:0] expected [5];
      int pending_seen;
      bit match;
      int matched;
      cce_connection saved;
      if (!response_ready) begin
        fail(name, $sformatf("port %0d: response arrived before the command was seen at the slice", port));
        return;
      end
      pending_seen = int'(seen[0][17:12]);
      if (candidate.size() == 0) begin
        expected = response;
        if (response_connection >= 0 && pending_seen >= response_pending_low && pending_seen <= response_pending_high) begin
          expected[0][17:12] = seen[0][17:12];
        end
        if (response_headroom_alternative >= 0 && seen[4][28:23] == 6'(response_headroom_alternative)) begin
          expected[4][28:23] = seen[4][28:23];
        end
        if (response_connection >= 0 && !timebase.known(response_cut_epoch)) begin
          timebase.calibrate(response_cut_epoch, response_cut_cycle, seen[4][22:0]);
          expected[4][22:0] = timebase.value(response_cut_cycle, response_cut_epoch);
        end
        for (int i = 0; i < 5; i++) begin
          check(seen[i] == expected[i] || !read_beats[i], name,
                $sformatf("port %0d connection %0d beat %0d: expected %08h, seen %08h", port, response_connection, i,
                          expected[i], seen[i]));
        end
        return;
      end

      // connection under a profile change: any whole-profile order is accepted
      matched = -1;
      saved = connection[response_connection];
      foreach (candidate[k]) begin
        connection[response_connection] = candidate[k];
        build_response(response_op, response_status, response_connection, candidate[k], backlog[response_connection],
                       pending_seen, headroom[response_connection]);
        match = 1'b1;
        for (int i = 0; i < 5; i++) begin
          if (read_beats[i] && seen[i] != response[i] && !(i == 4 && seen[4][28:23] == response[4][28:23] &&
                                                           !timebase.known(candidate[k].last_cut_epoch))) begin
            match = 1'b0;
          end
        end
        if (match && matched < 0) begin
          matched = k;
        end
      end
      $display("port %0d connection %0d: %0d whole-profile orders possible, the slice took order %0d", port,
               response_connection, candidate.size(), matched);
      if (matched >= 0) begin
        connection[response_connection] = candidate[matched];
        connection[response_connection].settle();
        count[STAT_CUTS] = count[STAT_CUTS] + candidate_cuts[matched] - main_cuts;
        check(1'b1, name, "");
        calibrate_last_cut(response_connection, seen[4][22:0]);
      end else begin
        connection[response_connection] = saved;
        build_response(response_op, response_status, response_connection, saved, backlog[response_connection],
                       pending_seen, headroom[response_connection]);
        fail(name, $sformatf("port %0d connection %0d: no whole-profile order gives window %07h cut pending %0d (model, all old then new: window %07h)",
                             port, response_connection, seen[1][27:0], seen[0][19], response[1][27:0]));
      end
      journal_active[response_connection] = 1'b0;
      journal[response_connection].delete();
      candidate.delete();
      candidate_cuts.delete();
    endfunction

    function void calibrate_last_cut(int conn, bit [22:0] seen);
      cce_connection c;
      c = connection[conn];
      if (c.last_cut_epoch >= 0 && !timebase.known(c.last_cut_epoch)) begin
        timebase.calibrate(c.last_cut_epoch, c.last_cut_cycle, seen);
      end
    endfunction

    // picker: one clock cycle

    function void refresh_eligibility(int i);
      bit now_eligible;
      now_eligible = open[i] && backlog[i] && pending[i] < headroom[i];
      if (now_eligible != eligible[i]) begin
        eligible_count += now_eligible ? 1 : -1;
      end
      eligible[i] = now_eligible;
      eligible_again[i] = open[i] && backlog[i] && pending[i] + 1 < headroom[i];
    endfunction

    function void mark_changed(int i);
      if (!changed_flag[i]) begin
        changed_flag[i] = 1'b1;
        changed.push_back(i);
      end
    endfunction

    function void apply_update(picker_update_t update, bit granted);
      int i;
      i = update.connection;
      if (update.clear) begin
        pending[i] = 0;
        backlog[i] = 1'b0;
      end
      if (update.write_open) begin
        open[i] = update.open;
      end
      if (update.write_headroom) begin
        headroom[i] = update.headroom;
      end
      if (update.write_backlog) begin
        backlog[i] = update.backlog;
      end
      if (update.decrement > 0) begin
        pending[i] = (pending[i] + (granted ? 1 : 0) > update.decrement) ?
                     pending[i] + (granted ? 1 : 0) - update.decrement : 0;
      end else if (granted) begin
        pending[i] = pending[i] + 1;
      end
      mark_changed(i);
    endfunction

    // expected grant port during `cycle`, then every stage's work in that cycle
    function void step(longint cycle, bit ready, output bit expected_valid, output bit [31:0] expected_data);
      int grant;
      int i;
      int update_connection;
      int recheck [$];
      current_cycle = cycle;
      expected_valid = output_queue.size() > 0;
      expected_data = expected_valid ? output_queue[0] : '0;

      // stage D
      if (items.size() > 0) begin
        if (items[0].stage_d < cycle) begin
          fail("model_order", $sformatf("port %0d: stage D cycle %0d already passed", port, items[0].stage_d));
          items[0].stage_d = cycle;
        end
        if (items[0].stage_d == cycle) begin
          if (items[0].is_command) begin
            process_command(items[0]);
          end else begin
            process_event(items[0]);
          end
          void'(items.pop_front());
        end
      end

      // picker second stage
      grant = -1;
      if (output_queue.size() < 2 && (eligible_count > 0 || (last_granted >= 0 && eligible_again[last_granted]))) begin
        for (int offset = 0; offset < CONNECTIONS; offset++) begin
          i = (pointer + offset) % CONNECTIONS;
          if ((i == last_granted) ? eligible_again[i] : eligible[i]) begin
            grant = i;
            break;
          end
        end
      end

      // picker first stage registers the fields as they stood during this cycle
      recheck = changed;
      changed.delete();
      foreach (recheck[k]) begin
        changed_flag[recheck[k]] = 1'b0;
        refresh_eligibility(recheck[k]);
      end

      // end of cycle
      if (expected_valid && ready) begin
        void'(output_queue.pop_front());
        count[STAT_GRANTS]++;
      end
      update_connection = -1;
      while (updates.size() > 0 && updates[0].cycle <= cycle) begin
        if (updates[0].cycle < cycle) begin
          fail("model_order", $sformatf("port %0d: picker update for cycle %0d missed", port, updates[0].cycle));
        end
        apply_update(updates[0], updates[0].connection == grant);
        if (updates[0].connection == grant) begin
          update_connection = grant;
        end
        void'(updates.pop_front());
      end
      if (trace && grant >= 0) begin
        $display("trace port %0d cycle %0d: grant connection %0d sequence %0d pending %0d headroom %0d", port, cycle, grant,
                 next_sequence, pending[grant], headroom[grant]);
      end
      if (grant >= 0) begin
        output_queue.push_back({9'(grant), next_sequence});
        next_sequence = next_sequence + 23'd1;
        pointer = (grant + 1) % CONNECTIONS;
        if (update_connection != grant) begin
          pending[grant] = pending[grant] + 1;
          mark_changed(grant);
        end
        check(pending[grant] <= 63, "pending_range",
              $sformatf("port %0d connection %0d: pending count %0d", port, grant, pending[grant]));
      end
      last_granted = grant;
      if (response_connection >= 0) begin
        if (pending[response_connection] < response_pending_low) begin
          response_pending_low = pending[response_connection];
        end
        if (pending[response_connection] > response_pending_high) begin
          response_pending_high = pending[response_connection];
        end
      end
    endfunction
  endclass

endpackage
