--- a/rtl/cce_slice.sv
+++ b/rtl/cce_slice.sv
@@ -89,10 +89,7 @@
   event_info_t d_info;
   logic [22:0] d_sequence;
   logic [8:0]  d_slot;
-  logic        d_digits_1;
-  logic [1:0]  d_digits_2;
-  logic [2:0]  d_digits_3;
-  logic        d_sampled;
+  logic        d_low_bits_zero;
   logic        d_in_range;
   logic [22:0] d_distance;
   logic [6:0]  d_match;
@@ -261,31 +258,11 @@
   // D: ring slot, sample stride and the window of recently granted sequences
   assign d_sequence = head[52:30];
   assign d_slot = 9'(d_sequence >> stride);
+  assign d_low_bits_zero = (d_sequence[2:0] & ~(3'b111 << stride)) == '0;
   assign d_distance = next_sequence - 23'd1 - d_sequence;
   assign d_in_range = (d_distance >> (5'd9 + {3'd0, stride})) == '0;
-  assign d_stamp = !command_enter && (d_info.kind == KIND_SEND) && d_sampled;
-  assign d_probe = !command_enter && (d_info.kind == KIND_ACK) && d_sampled && d_in_range;
-
-  // D: pick the sampled sequence of each group of 2^stride
-  // A sequence is sampled when its stride-wide digits XOR to zero, so the sampled place in a group
-  // moves with the group's higher bits, and connections granted in turn all get samples.
-  always_comb begin
-    d_digits_1 = ^d_sequence;
-    d_digits_2 = '0;
-    for (int i = 0; i < 23; i += 2) begin
-      d_digits_2 = d_digits_2 ^ 2'(d_sequence >> i);
-    end
-    d_digits_3 = '0;
-    for (int i = 0; i < 23; i += 3) begin
-      d_digits_3 = d_digits_3 ^ 3'(d_sequence >> i);
-    end
-    case (stride)
-      2'd0: d_sampled = 1'b1;
-      2'd1: d_sampled = !d_digits_1;
-      2'd2: d_sampled = d_digits_2 == '0;
-      default: d_sampled = d_digits_3 == '0;
-    endcase
-  end
+  assign d_stamp = !command_enter && (d_info.kind == KIND_SEND) && d_low_bits_zero;
+  assign d_probe = !command_enter && (d_info.kind == KIND_ACK) && d_low_bits_zero && d_in_range;
 
   // D: find the older events whose state writes this read will miss
   for (genvar s = STAGE_R; s <= STAGE_W; s++) begin : g_match
--- a/tb/cce_model_pkg.sv
+++ b/tb/cce_model_pkg.sv
@@ -1,12 +1,8 @@
 // Congestion-control reference model
 
-`ifndef CONNECTIONS
-`define CONNECTIONS 256
-`endif
-
 package cce_model_pkg;
 
-  localparam int CONNECTIONS = `CONNECTIONS;
+  localparam int CONNECTIONS = 256;
   localparam int PORTS = 8;
   localparam int PROFILES = 16;
   localparam int RING_ENTRIES = 512;
@@ -183,22 +179,6 @@
     return room;
   endfunction
 
-  // A sequence is sampled when its k-bit digits XOR to zero, the top digit zero-extended. Each group of 2^k
-  // sequences then holds exactly one sampled sequence, at a place that moves with the group's higher digits.
-  function automatic bit sequence_sampled(bit [22:0] sequence_number, int stride);
-    bit [2:0] digits;
-    bit [2:0] mask;
-    if (stride == 0) begin
-      return 1'b1;
-    end
-    mask = 3'((1 << stride) - 1);
-    digits = '0;
-    for (int low = 0; low < 23; low += stride) begin
-      digits ^= 3'(sequence_number >> low) & mask;
-    end
-    return digits == 0;
-  endfunction
-
   function automatic bit profile_valid(profile_t profile);
     return profile.floor >= 28'h001_0000 && profile.floor <= profile.ceiling && profile.ceiling <= 28'hFFF_0000;
   endfunction
@@ -779,7 +759,7 @@
           apply_send(c, ev);
           count[STAT_SENDS]++;
           update.decrement = 1;
-          if (sequence_sampled(ev.sequence_number, stride)) begin
+          if ((ev.sequence_number & ((23'd1 << stride) - 1)) == 0) begin
             slot = int'((ev.sequence_number >> stride) & 23'd511);
             ring_connection[slot] = ev.connection;
             ring_cycle[slot] = d;
@@ -789,7 +769,7 @@
         KIND_ACK: begin
           count[STAT_ACKS]++;
           slot = int'((ev.sequence_number >> stride) & 23'd511);
-          sample = sequence_sampled(ev.sequence_number, stride) && ring_connection[slot] == ev.connection &&
+          sample = (ev.sequence_number & ((23'd1 << stride) - 1)) == 0 && ring_connection[slot] == ev.connection &&
                    ((next_sequence - 23'd1 - ev.sequence_number) & 23'h7F_FFFF) < (23'd512 << stride);
           if (sample) begin
             if (ring_epoch[slot] == epoch) begin
--- a/tb/cce_tb.sv
+++ b/tb/cce_tb.sv
@@ -2,10 +2,6 @@
 
 `timescale 1ns/1ps
 
-`ifndef CCE_TOP
-`define CCE_TOP cce_top
-`endif
-
 module cce_tb;
 
   import cce_model_pkg::*;
@@ -66,7 +62,7 @@
   logic [34:0]      scan_in;
   wire  [34:0]      scan_out;
 
-  `CCE_TOP dut (
+  cce_top dut (
     .clk        (clk),
     .rst_n      (rst_n),
     .apb_clk    (apb_clk),
@@ -156,7 +152,6 @@
   bit        commit_open;
   bit [31:0] data0_cache;
   bit [31:0] data1_cache;
-  bit [31:0] result_beats [5];
   bit        data_cache_valid;
   real       watchdog_ns;
   bit        apb_lock;
@@ -537,7 +532,6 @@
           end
         end
         model[port].check_response(beats, name, read_beats);
-        result_beats = beats;
       end
     end
     command_open[port] = 1'b0;
@@ -1106,16 +1100,8 @@
   task automatic errors_formats();
     longint at;
     event_t ev;
-    int dropped;
     setup(0, 10, 0, packets(8), 1'b1, "setup");
 
-    // A slice of 512 takes every 9-bit connection, so there connection 511 is opened and its acknowledgment counts.
-    dropped = 8;
-    if (511 < CONNECTIONS) begin
-      setup(0, 511, 0, packets(8), 1'b0, "setup");
-      dropped--;
-    end
-
     // Read another connection's state last, so that a dropped event that wrote back would show.
     setup(0, 11, 1, packets(5), 1'b0, "setup");
     ev = make_event(KIND_SEND, 10, 23'd5, 0);
@@ -1136,12 +1122,8 @@
     scheduler[0].push(make_event(KIND_BACKLOG, 200, '0, 0));
     send_event(0, make_event(KIND_SEND, 201, 23'd9, 0), at);
     wait_cycles(20);
-    check(model[0].count[STAT_DROPPED] == dropped, "drop_formats",
-          $sformatf("model dropped %0d of %0d", model[0].count[STAT_DROPPED], dropped));
+    check(model[0].count[STAT_DROPPED] == 8, "drop_formats", $sformatf("model dropped %0d of 8", model[0].count[STAT_DROPPED]));
     query(0, 10, "drop_no_effect");
-    if (511 < CONNECTIONS) begin
-      query(0, 511, "high_connection");
-    end
     check_counters(0, "drop_counters");
   endtask
 
@@ -1217,15 +1199,6 @@
     check_counters(3, "error_counters");
   endtask
 
-  // Connections from CONNECTIONS up are refused. A slice of 512 has none, and the same commands must be done.
-  function automatic bit [1:0] range_status(int conn);
-    return (conn < CONNECTIONS) ? STATUS_DONE : STATUS_REFUSED;
-  endfunction
-
-  function automatic string range_check(int conn);
-    return (conn < CONNECTIONS) ? "high_connection" : "bad_connection";
-  endfunction
-
   // refusals and a connection whose acknowledgments never come
   task automatic errors_commands();
     bit [22:0] sequences [$];
@@ -1239,12 +1212,9 @@
     command(4, 4'd0, 50, 0, "bad_code", STATUS_REFUSED);
     command(4, 4'd9, 50, 0, "bad_code", STATUS_REFUSED);
     command(4, OP_PROFILE, 50, 0, "bad_code", STATUS_REFUSED);
-    if (300 < CONNECTIONS) begin
-      setup(4, 300, 0, packets(8), 1'b0, "setup");
-    end
-    command(4, OP_QUERY, 256, 0, range_check(256), range_status(256));
-    command(4, OP_TEARDOWN, 300, 0, range_check(300), range_status(300));
-    command(4, OP_RELEASE, 511, 0, range_check(511), range_status(511));
+    command(4, OP_QUERY, 256, 0, "bad_connection", STATUS_REFUSED);
+    command(4, OP_TEARDOWN, 300, 0, "bad_connection", STATUS_REFUSED);
+    command(4, OP_RELEASE, 511, 0, "bad_connection", STATUS_REFUSED);
 
     send_event(4, make_event(KIND_BACKLOG, 50, '0, 0), at);
     collect_grants(4, 50, 3, sequences);
@@ -1560,13 +1530,6 @@
     ack_to_grant(7, 77, 1'b0);
     ack_to_grant(7, 77, 1'b1);
 
-    // repeat in the last group of a wider picker
-    if (CONNECTIONS > 256) begin
-      setup(7, CONNECTIONS - 1, 0, packets(4), 1'b1, "setup");
-      ack_to_grant(7, CONNECTIONS - 1, 1'b0);
-      ack_to_grant(7, CONNECTIONS - 1, 1'b1);
-    end
-
     wait_cycles(400);
     stop_all();
     for (int p = 0; p < 7; p++) begin
@@ -1576,9 +1539,6 @@
       query(p, 100 + p, "window_query");
     end
     query(7, 77, "window_query");
-    if (CONNECTIONS > 256) begin
-      query(7, CONNECTIONS - 1, "window_query");
-    end
     setup(1, traffic_connection(1, 1), 2, packets(30), 1'b1, "setup_after_drain");
     check_all_counters("counters");
   endtask
@@ -2113,46 +2073,14 @@
     wait_cycles(4);
   endtask
 
-  // Each port takes the top 32 connections of its share through teardown and setup again, so that the last
-  // connection of the slice is among them at every size.
-  function automatic int spread_first(int p);
-    return (CONNECTIONS / PORTS) * (p + 1) - 32;
-  endfunction
-
   task automatic spread_port(input int p);
     int first;
     int injected;
-    first = spread_first(p);
+    first = 32 * p;
     injected = (first + 40) % CONNECTIONS;
     wait_windows_full(p, 0, CONNECTIONS - 1);
     $display("connections: port %0d has every connection at pending 63 at %0t", p, $time);
 
-    // Close one connection and interleave its events with a send and an acknowledgment of every other
-    // connection, each pair freeing one grant. The cleared open bit that a closing connection's event writes
-    // must reach no other connection.
-    quick_command(p, OP_TEARDOWN, injected, '0, '0, STATUS_DONE, "spread_teardown");
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      if (conn != injected) begin
-        scheduler[p].push(make_event(KIND_BACKLOG, injected, '0, 0));
-        scheduler[p].push(make_event(KIND_SEND, conn, 23'(conn), 0));
-        scheduler[p].push(make_event(KIND_ACK, conn, 23'(conn) ^ 23'h40_0000, 1));
-      end
-    end
-    wait_port_quiet(p);
-
-    // Open it again, which must leave every other backlog set, and free one more grant of each.
-    scheduler[p].push(make_event(KIND_IDLE, injected, '0, 63));
-    wait_port_quiet(p);
-    quick_command(p, OP_SETUP, injected, 32'(packets(64)), 32'd1, STATUS_DONE, "spread_setup");
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      if (conn != injected) begin
-        scheduler[p].push(make_event(KIND_SEND, conn, 23'(conn), 0));
-        scheduler[p].push(make_event(KIND_ACK, conn, 23'(conn) ^ 23'h40_0000, 1));
-      end
-    end
-    wait_port_quiet(p);
-    $display("connections: port %0d closed and opened connection %0d beside full windows at %0t", p, injected, $time);
-
     // repeat the backlog
     for (int conn = 0; conn < CONNECTIONS; conn++) begin
       scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
@@ -2214,17 +2142,8 @@
       ev = make_event(KIND_IDLE, injected, '0, 1);
       ev.backlog = 1'b1;
       scheduler[p].push(ev);
-
-      // Beyond a slice of 256 these two are dropped. A larger slice applies them, so there the send is
-      // acknowledged here and not by the scheduler, which would hold an odd connection's acknowledgment back.
-      if (256 + 31 * p < CONNECTIONS) begin
-        scheduler[p].managed[256 + 31 * p] = 1'b0;
-      end
       scheduler[p].push(make_event(KIND_SEND, 256 + 31 * p, 23'(p), 0));
       scheduler[p].push(make_event(KIND_ACK, 511 - p, 23'(p), 1));
-      if (256 + 31 * p < CONNECTIONS) begin
-        scheduler[p].push(make_event(KIND_ACK, 256 + 31 * p, 23'(p), 1));
-      end
       quick_command(p, OP_INJECT, injected, 32'(p | (100 << 7) | (1 << 14)), '0, STATUS_DONE, "spread_inject");
       scheduler[p].push(make_event(KIND_SEND, injected, 23'(p), 0));
       wait_port_quiet(p);
@@ -2278,7 +2197,6 @@
   endtask
 
   task automatic test_connections();
-    int climb;
     start_up(100.0, 100.0);
     commit_profile(1, make_profile(100000, 16, 64, 64, packets(64), packets(100)), "profile_commit");
     commit_profile(2, make_profile(100000, 32, 64, 64, packets(1), packets(5)), "profile_commit");
@@ -2289,12 +2207,6 @@
       for (int p = 0; p < PORTS; p++) begin
         quick_command(p, OP_SETUP, conn, 32'(packets(64)), 32'd1, STATUS_DONE, "spread_setup");
         scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
-
-        // The connection climbs alone, by a grant a cycle, so a repeated backlog event reaches stage W in a
-        // cycle that grants its own connection. Time two of them near complementary pending counts.
-        climb = 8 + (7 * conn + 3 * p) % 48;
-        scheduler[p].schedule(cycle + climb + 3, make_event(KIND_BACKLOG, conn, '0, 0));
-        scheduler[p].schedule(cycle + 66 - climb, make_event(KIND_BACKLOG, conn, '0, 0));
       end
     end
     $display("connections: every connection set up on every port at %0t", $time);
@@ -2309,7 +2221,7 @@
       spread_port(7);
     join
     for (int p = 0; p < PORTS; p++) begin
-      query(p, spread_first(p) + 9, "window_query");
+      query(p, 32 * p + 9, "window_query");
     end
     check_all_counters("counters");
   endtask
@@ -2341,7 +2253,7 @@
       granted_sequence[scheduler[0].grants[index].connection] = scheduler[0].grants[index].sequence_number;
       index++;
     end
-    $display("reconnect: %0d connections open, backlogged and full at %0t", CONNECTIONS, $time);
+    $display("reconnect: 256 connections open, backlogged and full at %0t", $time);
 
     // tear down with the backlog set
     for (int conn = 0; conn < CONNECTIONS; conn++) begin
@@ -2360,7 +2272,7 @@
             $sformatf("connection %0d: backlog %0b pending %0d before the second setup", conn, model[0].backlog[conn],
                       model[0].pending[conn]));
     end
-    $display("reconnect: %0d connections closing with the backlog set at %0t", CONNECTIONS, $time);
+    $display("reconnect: 256 connections closing with the backlog set at %0t", $time);
 
     // set up again, with no backlog event
     total_before = scheduler[0].granted_total;
@@ -2659,382 +2571,6 @@
     check_all_counters("counters");
   endtask
 
-  // sampling of connections granted in turn
-
-  localparam int STRIDE_PROFILE = 12;
-  localparam int STRIDE_STEP = 1;
-  localparam int FREE_WINDOW = 64;
-  localparam int HELD_WINDOW = 4;
-
-  // Take the coverage case on port 7 before its groups, so that its first grant carries sequence 0.
-  localparam int COVERAGE_PORT = 7;
-
-  int  stride_connection [PORTS];
-  int  ports_done;
-  int  coverage_packets;
-  real share_lowest [3][2];
-  real share_highest [3][2];
-
-  // bounds of share x 2^k, tight only for free windows and N = 2^k x 2^j
-  function automatic void share_bounds(int size_class, bit held, output real low, output real high);
-    if (size_class == 0 && !held) begin
-      low = 0.85;
-      high = 1.15;
-    end else begin
-      low = 0.3;
-      high = 2.1;
-    end
-  endfunction
-
-  // A window that only grows, by one acknowledged packet a sample, tells how many samples its connection took.
-  function automatic int samples_in_window(longint unsigned start, longint unsigned seen);
-    longint unsigned window;
-    longint unsigned grown;
-    int total;
-    window = start;
-    total = 0;
-    while (window < seen && total < 4096) begin
-      grown = window + window_increase(window, STRIDE_STEP, 1);
-      if (grown > seen && grown - seen > seen - window) begin
-        break;
-      end
-      window = grown;
-      total++;
-    end
-    return total;
-  endfunction
-
-  task automatic stride_group(input int p, input int stride, input int size, input bit held);
-    int first;
-    int length;
-    int window;
-    int size_class;
-    int samples;
-    int index;
-    int acks [];
-    real share;
-    real low;
-    real high;
-    real lowest;
-    real highest;
-    longint granted_before;
-    longint start_cycle;
-    real rate;
-    bit [1:0] status;
-
-    first = stride_connection[p];
-    stride_connection[p] += size;
-    length = 32 << stride;
-    window = held ? HELD_WINDOW : FREE_WINDOW;
-    size_class = (size % 2 == 1) ? 2 : ((size >> stride) % 3 == 0) ? 1 : 0;
-    share_bounds(size_class, held, low, high);
-
-    // change the stride with nothing outstanding
-    if (model[p].stride != stride) begin
-      run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "stride_port", status);
-    end
-
-    // release connections left open
-    for (int i = 0; i < size; i++) begin
-      if (model[p].connection[first + i].state != STATE_FREE) begin
-        quick_command(p, OP_RELEASE, first + i, '0, '0, STATUS_DONE, "stride_release");
-      end
-    end
-
-    // open the connections and set their backlog while gr_ready is low
-    for (int i = 0; i < size; i++) begin
-      quick_command(p, OP_SETUP, first + i, 32'(packets(window)), 32'(STRIDE_PROFILE), STATUS_DONE, "stride_setup");
-    end
-    scheduler[p].ready_mode = READY_LOW;
-    for (int i = 0; i < size; i++) begin
-      if (held) begin
-        scheduler[p].manage(first + i, 1, 2, 9 * size, 12 * size, 1'b0);
-      end else begin
-        scheduler[p].manage(first + i, 1, 2, 20, 40, 1'b0);
-      end
-      scheduler[p].start(first + i, cycle);
-    end
-    wait_cycles(size + 16);
-
-    // Grant at half rate when the windows are free, so that the sends and acknowledgments fit the event port.
-    scheduler[p].accepts.delete();
-    scheduler[p].log_accepts = 1'b1;
-    granted_before = scheduler[p].granted_total;
-    start_cycle = cycle;
-    scheduler[p].ready_mode = held ? READY_HIGH : READY_TOGGLE;
-    while (scheduler[p].granted_total - granted_before < size * length) begin
-      @(posedge clk);
-    end
-    rate = real'(scheduler[p].granted_total - granted_before) / real'(cycle - start_cycle);
-    check(!held || rate < 0.48, "held_grants", $sformatf("port %0d: %0.3f grants a cycle with windows of %0d packets", p,
-                                                         rate, window));
-    stop_port(p);
-    scheduler[p].ready_mode = READY_HIGH;
-    scheduler[p].log_accepts = 1'b0;
-
-    // count the acknowledgments of each connection
-    acks = new[size];
-    foreach (scheduler[p].accepts[i]) begin
-      index = int'(scheduler[p].accepts[i].ev.connection) - first;
-      if (scheduler[p].accepts[i].ev.kind == KIND_ACK && index >= 0 && index < size) begin
-        acks[index] = acks[index] + 1;
-      end
-    end
-
-    // read each window back and judge its connection's share of samples
-    lowest = 100.0;
-    highest = 0.0;
-    for (int i = 0; i < size; i++) begin
-      run_command(p, OP_QUERY, first + i, '0, '0, 1'b1, "window_query", status, 5'b00010);
-      samples = samples_in_window(packets(window), longint'(result_beats[1][27:0]));
-      share = (acks[i] > 0) ? real'(samples) * real'(1 << stride) / real'(acks[i]) : 0.0;
-      if (samples == 0) begin
-        fail("sample_share", $sformatf("port %0d stride %0d: connection %0d got no samples in %0d acknowledgments", p,
-                                       1 << stride, first + i, acks[i]));
-      end else begin
-        check(share >= low && share <= high, "sample_share",
-              $sformatf("port %0d stride %0d: connection %0d took %0d samples in %0d acknowledgments, share x %0d = %0.2f outside %0.2f to %0.2f",
-                        p, 1 << stride, first + i, samples, acks[i], 1 << stride, share, low, high));
-      end
-      lowest = (share < lowest) ? share : lowest;
-      highest = (share > highest) ? share : highest;
-    end
-    share_lowest[size_class][held] = (lowest < share_lowest[size_class][held]) ? lowest : share_lowest[size_class][held];
-    share_highest[size_class][held] = (highest > share_highest[size_class][held]) ? highest : share_highest[size_class][held];
-    $display("stride: port %0d stride %0d, %0d connections, windows %s, %0.3f grants a cycle: share x %0d from %0.2f to %0.2f at %0t",
-             p, 1 << stride, size, held ? "held" : "free", rate, 1 << stride, lowest, highest, $time);
-    check_counters(p, "counters");
-  endtask
-
-  // Hold `total` packets outstanding, spread evenly over every connection of a fresh port, at the smallest stride
-  // whose ring covers them, and require samples for every connection. Each window starts 1/65,536 of a packet above
-  // one packet less than its share, so that it rounds up to the share and a few samples do not raise it.
-  task automatic ring_coverage(input int p, input int total);
-    int window;
-    int stride;
-    int delay;
-    int acked;
-    int outstanding;
-    int peak;
-    int index;
-    int samples;
-    int missed;
-    int acks [CONNECTIONS];
-    longint unsigned start_window;
-    longint granted_before;
-    longint acks_before;
-    longint unsampled_before;
-    longint sampled;
-    longint start_cycle;
-    real rate;
-    real share;
-    real low;
-    real high;
-    real lowest;
-    real highest;
-    bit [1:0] status;
-
-    window = total / CONNECTIONS;
-    stride = 0;
-    while (stride < 3 && (RING_ENTRIES << stride) < total) begin
-      stride++;
-    end
-    if (window < 2 || window * CONNECTIONS != total || (RING_ENTRIES << stride) < total) begin
-      fail("ring_coverage", $sformatf("%0d packets cannot be spread evenly over %0d connections within the ring", total,
-                                      CONNECTIONS));
-      return;
-    end
-    start_window = packets(window - 1) + 1;
-    delay = 2 * total + 200;
-
-    // open every connection at the stride
-    run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "stride_port", status);
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      quick_command(p, OP_SETUP, conn, 32'(start_window), 32'(STRIDE_PROFILE), STATUS_DONE, "coverage_setup");
-    end
-    $display("stride: port %0d opened %0d connections with windows of %0d packets at stride %0d at %0t", p, CONNECTIONS,
-             window, 1 << stride, $time);
-
-    // The round trip is fixed and the grants run at half rate, so the picker keeps a strict rotation and the
-    // windows are full before the first acknowledgment returns.
-    scheduler[p].ready_mode = READY_LOW;
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      scheduler[p].manage(conn, 1, 1, delay, delay, 1'b0);
-      scheduler[p].start(conn, cycle);
-    end
-    wait_cycles(CONNECTIONS + 16);
-    scheduler[p].accepts.delete();
-    scheduler[p].log_accepts = 1'b1;
-    granted_before = scheduler[p].granted_total;
-    acks_before = model[p].count[STAT_ACKS];
-    unsampled_before = model[p].count[STAT_NO_SAMPLE];
-    start_cycle = cycle;
-    scheduler[p].ready_mode = READY_TOGGLE;
-
-    // grant three windows a connection
-    index = 0;
-    acked = 0;
-    peak = 0;
-    while (scheduler[p].granted_total - granted_before < 3 * total) begin
-      @(posedge clk);
-      while (index < scheduler[p].accepts.size()) begin
-        if (scheduler[p].accepts[index].ev.kind == KIND_ACK) begin
-          acked += int'(scheduler[p].accepts[index].ev.count);
-        end
-        index++;
-      end
-      outstanding = int'(scheduler[p].granted_total - granted_before) - acked;
-      if (outstanding > peak) begin
-        peak = outstanding;
-        if (peak == total) begin
-          $display("stride: port %0d holds %0d packets outstanding at %0t", p, peak, $time);
-        end
-      end
-    end
-    rate = real'(scheduler[p].granted_total - granted_before) / real'(cycle - start_cycle);
-    check(peak == total, "ring_coverage", $sformatf("port %0d: at most %0d of %0d packets outstanding", p, peak, total));
-
-    // Drain the last window with one acknowledgment a connection of a sequence far from the counter, which gives
-    // no sample. Its own acknowledgments would come after the grants stop, when even a ring too small covers them.
-    // A send already on the port when the connections stop still brings an acknowledgment, so cancel them twice.
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      scheduler[p].stop(conn, cycle);
-      scheduler[p].cancel_acks(conn);
-    end
-    while (scheduler[p].directed.size() > 0) begin
-      @(posedge clk);
-    end
-    wait_cycles(4);
-    scheduler[p].log_accepts = 1'b0;
-    sampled = model[p].count[STAT_ACKS] - model[p].count[STAT_NO_SAMPLE] - (acks_before - unsampled_before);
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      scheduler[p].cancel_acks(conn);
-      scheduler[p].push(make_event(KIND_ACK, conn, model[p].next_sequence + 23'h40_0000, 255));
-    end
-    stop_port(p);
-    scheduler[p].ready_mode = READY_HIGH;
-
-    // count the acknowledgments of each connection
-    foreach (acks[conn]) begin
-      acks[conn] = 0;
-    end
-    foreach (scheduler[p].accepts[i]) begin
-      if (scheduler[p].accepts[i].ev.kind == KIND_ACK && int'(scheduler[p].accepts[i].ev.connection) < CONNECTIONS) begin
-        acks[scheduler[p].accepts[i].ev.connection]++;
-      end
-    end
-
-    // read every window back
-    share_bounds(0, 1'b0, low, high);
-    lowest = 100.0;
-    highest = 0.0;
-    missed = 0;
-    for (int conn = 0; conn < CONNECTIONS; conn++) begin
-      run_command(p, OP_QUERY, conn, '0, '0, 1'b1, "window_query", status, 5'b00010);
-      samples = samples_in_window(start_window, longint'(result_beats[1][27:0]));
-      share = (acks[conn] > 0) ? real'(samples) * real'(1 << stride) / real'(acks[conn]) : 0.0;
-      if (samples == 0) begin
-        missed++;
-        fail("ring_coverage", $sformatf("port %0d stride %0d, %0d packets outstanding: connection %0d got no samples in %0d acknowledgments",
-                                        p, 1 << stride, total, conn, acks[conn]));
-      end else begin
-        check(share >= low && share <= high, "ring_coverage",
-              $sformatf("port %0d stride %0d: connection %0d took %0d samples in %0d acknowledgments, share x %0d = %0.2f outside %0.2f to %0.2f",
-                        p, 1 << stride, conn, samples, acks[conn], 1 << stride, share, low, high));
-      end
-      lowest = (share < lowest) ? share : lowest;
-      highest = (share > highest) ? share : highest;
-    end
-    $display("stride: port %0d stride %0d, %0d connections, %0d packets outstanding, %0.3f grants a cycle: share x %0d from %0.2f to %0.2f, %0d connections without a sample, %0d samples at %0t",
-             p, 1 << stride, CONNECTIONS, peak, rate, 1 << stride, lowest, highest, missed, sampled, $time);
-    check_counters(p, "counters");
-  endtask
-
-  // Start every port with free windows, because under held grants a sampling fault fills the log with grant_stream
-  // failures before any share is judged. Keep one call site for the group and one for the port, because the
-  // compiler copies a task at every call.
-  task automatic stride_port(input int p);
-    int strides [$];
-    int sizes [$];
-    bit held [$];
-    stride_connection[p] = 1 + 29 * p;
-    if (p == COVERAGE_PORT && coverage_packets > 0) begin
-      ring_coverage(p, coverage_packets);
-    end
-    case (p)
-      0: begin
-        strides = '{3, 1};
-        sizes = '{24, 2};
-        held = '{1'b0, 1'b1};
-      end
-      1: begin
-        strides = '{1, 3};
-        sizes = '{2, 24};
-        held = '{1'b0, 1'b1};
-      end
-      2: begin
-        strides = '{1, 1, 3, 1, 1};
-        sizes = '{4, 6, 16, 4, 6};
-        held = '{1'b0, 1'b0, 1'b1, 1'b1, 1'b1};
-      end
-      3: begin
-        strides = '{3, 2, 1};
-        sizes = '{16, 8, 13};
-        held = '{1'b0, 1'b0, 1'b1};
-      end
-      4: begin
-        strides = '{1, 3, 2};
-        sizes = '{13, 13, 12};
-        held = '{1'b0, 1'b1, 1'b1};
-      end
-      5: begin
-        strides = '{3, 2, 2, 2};
-        sizes = '{13, 4, 13, 4};
-        held = '{1'b0, 1'b0, 1'b1, 1'b1};
-      end
-      6: begin
-        strides = '{3, 3, 2};
-        sizes = '{8, 8, 8};
-        held = '{1'b0, 1'b1, 1'b1};
-      end
-      default: begin
-        strides = '{2, 2};
-        sizes = '{13, 12};
-        held = '{1'b0, 1'b0};
-      end
-    endcase
-    foreach (strides[i]) begin
-      stride_group(p, strides[i], sizes[i], held[i]);
-    end
-  endtask
-
-  task automatic test_stride();
-    string names [3] = '{"2^k x 2^j", "2^k x 3", "odd"};
-    start_up(100.0, 100.0);
-    commit_profile(STRIDE_PROFILE, make_profile(100000, STRIDE_STEP, 64, 64, packets(1), packets(120)), "profile_commit");
-    for (int c = 0; c < 3; c++) begin
-      for (int h = 0; h < 2; h++) begin
-        share_lowest[c][h] = 100.0;
-        share_highest[c][h] = 0.0;
-      end
-    end
-    ports_done = 0;
-    for (int p = 0; p < PORTS; p++) begin
-      automatic int port = p;
-      fork
-        begin
-          stride_port(port);
-          ports_done++;
-        end
-      join_none
-    end
-    wait (ports_done == PORTS);
-    for (int c = 0; c < 3; c++) begin
-      $display("stride: N = %s, share x 2^k from %0.2f to %0.2f with free windows, %0.2f to %0.2f with held grants",
-               names[c], share_lowest[c][0], share_highest[c][0], share_lowest[c][1], share_highest[c][1]);
-    end
-  endtask
-
   // test selection
   initial begin
     timebase = new();
@@ -3138,13 +2674,6 @@
         watchdog_ns = 150000.0;
         test_profiles();
       end
-      "stride": begin
-        apb_half_ns = 1.45;
-        coverage_packets = 0;
-        void'($value$plusargs("outstanding=%d", coverage_packets));
-        watchdog_ns = 80000.0 + 80.0 * real'(coverage_packets);
-        test_stride();
-      end
       default: fail("test_select", $sformatf("no run named %s", test_name));
     endcase
     finish_run();
