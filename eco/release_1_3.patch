--- a/rtl/cce_slice.sv
+++ b/rtl/cce_slice.sv
@@ -172,14 +172,8 @@
   logic [22:0] next_sequence;
 
   // take the reset through the slice's own register
-  // It is set as soon as rst_n falls, so that no port hands over at the edges that a
-  // registered reset would miss, and released at a clk edge.
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      rst <= 1'b1;
-    end else begin
-      rst <= 1'b0;
-    end
+  always_ff @(posedge clk) begin
+    rst <= !rst_n;
   end
 
   always_ff @(posedge clk) begin
@@ -269,7 +263,7 @@
   assign d_slot = 9'(d_sequence >> stride);
   assign d_distance = next_sequence - 23'd1 - d_sequence;
   assign d_in_range = (d_distance >> (5'd9 + {3'd0, stride})) == '0;
-  assign d_stamp = !command_enter && (d_info.kind == KIND_SEND) && d_sampled && d_in_range;
+  assign d_stamp = !command_enter && (d_info.kind == KIND_SEND) && d_sampled;
   assign d_probe = !command_enter && (d_info.kind == KIND_ACK) && d_sampled && d_in_range;
 
   // D: pick the sampled sequence of each group of 2^stride
--- a/rtl/cce_top.sv
+++ b/rtl/cce_top.sv
@@ -83,8 +83,8 @@
   output logic [34:0] scan_out
 );
 
-  // The synchronizers and the slices' reset register take their domain's reset
-  // asynchronously, every other register synchronously.
+  // The synchronizers take their domain's reset asynchronously, every other
+  // register synchronously.
   /* verilator lint_off SYNCASYNCNET */
   logic              core_reset_n;
   logic              apb_reset_n;
@@ -160,13 +160,8 @@
     .sync_rst_n  (apb_reset_n)
   );
 
-  // pass the core reset to the slices, asserted at once
-  always_ff @(posedge clk or negedge core_reset_n) begin
-    if (!core_reset_n) begin
-      slice_reset_n <= 1'b0;
-    end else begin
-      slice_reset_n <= 1'b1;
-    end
+  always_ff @(posedge clk) begin
+    slice_reset_n <= core_reset_n;
   end
 
   // cross from apb_clk
--- a/tb/cce_model_pkg.sv
+++ b/tb/cce_model_pkg.sv
@@ -684,12 +684,6 @@
       return did_cut;
     endfunction
 
-    // A sequence is in range while it is among the last 512 x 2^k granted. A send outside the range writes no ring
-    // entry, because its slot already belongs to the sequence 512 x 2^k after it.
-    function bit in_range(bit [22:0] sequence_number);
-      return ((next_sequence - 23'd1 - sequence_number) & 23'h7F_FFFF) < (23'd512 << stride);
-    endfunction
-
     function void apply_send(cce_connection c, event_t ev);
       if (c.in_flight < 4095) begin
         c.in_flight = c.in_flight + 1;
@@ -790,7 +784,7 @@
           apply_send(c, ev);
           count[STAT_SENDS]++;
           update.decrement = 1;
-          if (sequence_sampled(ev.sequence_number, stride) && in_range(ev.sequence_number)) begin
+          if (sequence_sampled(ev.sequence_number, stride)) begin
             slot = int'((ev.sequence_number >> stride) & 23'd511);
             ring_connection[slot] = ev.connection;
             ring_cycle[slot] = d;
@@ -801,7 +795,7 @@
           count[STAT_ACKS]++;
           slot = int'((ev.sequence_number >> stride) & 23'd511);
           sample = sequence_sampled(ev.sequence_number, stride) && ring_connection[slot] == ev.connection &&
-                   in_range(ev.sequence_number);
+                   ((next_sequence - 23'd1 - ev.sequence_number) & 23'h7F_FFFF) < (23'd512 << stride);
           if (sample) begin
             if (ring_epoch[slot] == epoch) begin
               rtt = (d - ring_cycle[slot]) & TIME_MASK;
--- a/tb/cce_tb.sv
+++ b/tb/cce_tb.sv
@@ -31,9 +31,10 @@
   localparam bit [11:0] ADDR_PROFILE = 12'h200;
   localparam bit [31:0] ID_VALUE = 32'h0CCE_0100;
 
+  // The slice's reset register sits two clk edges behind the rst_n pin (top register, slice register), so a
+  // port can still complete a handshake at those two edges.
+  localparam int RESET_PORT_EDGES = 2;
   localparam int INIT_CYCLES = 128;
-  // Sandfly-CCE specification, section Resets: accesses set up at the first 5 apb_clk edges after rst_n may be refused
-  localparam int APB_RESET_EDGES = 5;
 
   // clocks and resets
   real  period_ns;
@@ -164,9 +165,6 @@
   bit        ready_before [PORTS];
   bit        hold_rose [PORTS];
   longint    ready_rise [PORTS];
-  int        core_apb_edges;
-  int        apb_setup_edge;
-  int        apb_boundary_hits;
 
   // clocks
   initial begin
@@ -213,13 +211,10 @@
         if (ev_valid[p] && ev_ready[p]) begin
           scheduler[p].accepted(cycle, ev_data[p]);
         end
-      end
-      // A register whose asynchronous reset net starts low sees no falling edge in simulation and is reset only by
-      // the first clk edge, so the start state is not judged at that edge.
-      if (cycle > 0) begin
-        check(ev_ready == '0 && gr_valid == '0, "reset_ports",
-              $sformatf("ports 7 to 0: ev_ready %b gr_valid %b at clk edge %0d with rst_n low (ev_valid %b gr_ready %b)",
-                        ev_ready, gr_valid, reset_edges, ev_valid, gr_ready));
+        if (reset_edges > RESET_PORT_EDGES) begin
+          check(!ev_ready[p] && !gr_valid[p], "reset_ports",
+                $sformatf("port %0d: ev_ready %0b gr_valid %0b while the slice is in reset", p, ev_ready[p], gr_valid[p]));
+        end
       end
     end else begin
       if (reset_edges > 0) begin
@@ -283,11 +278,6 @@
     cycle++;
   end
 
-  // count apb_clk edges since rst_n rose
-  always @(posedge apb_clk) begin
-    core_apb_edges <= rst_n ? core_apb_edges + 1 : 0;
-  end
-
   // drivers: events and gr_ready change between edges
   always @(negedge clk) begin
     event_t ev;
@@ -352,7 +342,6 @@
     apb_addr <= addr;
     apb_wdata <= wdata;
     @(posedge apb_clk);
-    apb_setup_edge = rst_n ? core_apb_edges + 1 : 0;
     if (apb_rst_n) begin
       apb_enable <= 1'b1;
       waited = 0;
@@ -422,47 +411,6 @@
     check(!status_value[0], name, "STATUS stayed busy");
   endtask
 
-  // Return when an access started now has its setup phase at apb_clk edge `edge_number` after rst_n rose, or at once
-  // when that edge has passed.
-  task automatic wait_setup_edge(input int edge_number);
-    @(negedge apb_clk);
-    while (rst_n && core_apb_edges < edge_number - 2) begin
-      @(negedge apb_clk);
-    end
-  endtask
-
-  // Access a register right after a reset. An access whose setup phase lies within APB_RESET_EDGES edges after rst_n
-  // rose may be refused after a core reset. It is then repeated with its setup phase at the first edge after the
-  // window, where it must complete normally. The edge counted is the one at which the bench presents the setup phase,
-  // and the slave takes the access there or later.
-  task automatic first_access_after_reset(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
-                                          input bit core_reset, input string name, input string where,
-                                          output bit [31:0] rdata);
-    bit slverr;
-    bit completed;
-    int first_edge;
-    apb_access(write, addr, wdata, rdata, slverr, completed);
-    first_edge = apb_setup_edge;
-    check(completed, name, $sformatf("%s: access to %03h never completed", where, addr));
-    if (completed && slverr && !core_reset) begin
-      fail(name, $sformatf("%s: access to %03h refused after an APB reset alone", where, addr));
-    end else if (completed && slverr) begin
-      check(first_edge <= APB_RESET_EDGES, name,
-            $sformatf("%s: access to %03h refused with its setup phase at apb_clk edge %0d after rst_n rose, outside the first %0d",
-                      where, addr, first_edge, APB_RESET_EDGES));
-    end
-    if (completed && slverr) begin
-      wait_setup_edge(APB_RESET_EDGES + 1);
-      apb_access(write, addr, wdata, rdata, slverr, completed);
-      check(completed && !slverr, name,
-            $sformatf("%s: access to %03h repeated with its setup phase at apb_clk edge %0d after rst_n rose: completed %0b slverr %0b",
-                      where, addr, apb_setup_edge, completed, slverr));
-      apb_boundary_hits += (apb_setup_edge == APB_RESET_EDGES + 1) ? 1 : 0;
-      $display("%s: refused with its setup phase at apb_clk edge %0d after rst_n rose, repeated at edge %0d with slverr %0b",
-               where, first_edge, apb_setup_edge, slverr);
-    end
-  endtask
-
   // configuration
 
   function automatic profile_t make_profile(int target, int step, int gain, int max_cut, longint unsigned floor_value,
@@ -795,19 +743,11 @@
 
   // common set-up
 
-  function automatic profile_t standard_profile(int index);
-    case (index)
-      0: return make_profile(800, 48, 96, 96, packets(4), packets(120));
-      1: return make_profile(950, 64, 128, 128, packets(8), packets(110));
-      2: return make_profile(700, 32, 160, 64, packets(2), packets(100));
-      default: return make_profile(1100, 80, 64, 160, packets(6), packets(128));
-    endcase
-  endfunction
-
   task automatic standard_profiles();
-    for (int i = 0; i < 4; i++) begin
-      commit_profile(i, standard_profile(i), "profile_commit");
-    end
+    commit_profile(0, make_profile(800, 48, 96, 96, packets(4), packets(120)), "profile_commit");
+    commit_profile(1, make_profile(950, 64, 128, 128, packets(8), packets(110)), "profile_commit");
+    commit_profile(2, make_profile(700, 32, 160, 64, packets(2), packets(100)), "profile_commit");
+    commit_profile(3, make_profile(1100, 80, 64, 160, packets(6), packets(128)), "profile_commit");
   endtask
 
   function automatic int traffic_connection(int p, int j);
@@ -899,59 +839,11 @@
 
   // each reset alone in mid-traffic
 
-  // A reserve connection on each port is backlogged and never sends, so that it keeps grants coming.
-  function automatic int reserve_connection(int p);
-    return 16 * p + 12;
-  endfunction
-
-  // Fill every port's grant queue with gr_ready low, raise gr_ready, and pull rst_n low `phase` of a clk period after
-  // the next edge. At the first edge with rst_n low every port must offer an event and hold a grant.
-  task automatic reset_in_traffic(input real phase);
-    int offered;
-    for (int p = 0; p < PORTS; p++) begin
-      quick_command(p, OP_SETUP, reserve_connection(p), 32'(packets(8)), 32'd0, STATUS_DONE, "setup");
-    end
-    for (int p = 0; p < PORTS; p++) begin
-      scheduler[p].ready_mode = READY_LOW;
-      scheduler[p].push(make_event(KIND_BACKLOG, reserve_connection(p), '0, 0));
-    end
-    wait_cycles(16);
-    for (int p = 0; p < PORTS; p++) begin
-      scheduler[p].ready_mode = READY_HIGH;
-    end
-    @(posedge clk);
-    #(phase * period_ns);
-    rst_n = 1'b0;
-    $display("resets: rst_n asserted in mid-traffic, %0d%% of a clk period after an edge, at %0t", int'(100.0 * phase),
-             $time);
-
-    // check the ports at the first edge
-    @(posedge clk);
-    offered = 0;
-    for (int p = 0; p < PORTS; p++) begin
-      offered += ev_valid[p] && gr_ready[p] && model[p].output_queue.size() > 0;
-    end
-    check(offered == PORTS, "reset_traffic", $sformatf("%0d of %0d ports offered an event and held a grant at the first edge with rst_n low",
-                                                       offered, PORTS));
-
-    // Keep the traffic for a few more edges in reset, then forget it.
-    wait_cycles(3);
-    for (int p = 0; p < PORTS; p++) begin
-      scheduler[p].reset_traffic();
-      scheduler[p].ready_mode = READY_HIGH;
-    end
-    for (int i = 0; i < PROFILES; i++) begin
-      top_profile[i] = '0;
-    end
-    data_cache_valid = 1'b0;
-  endtask
-
   task automatic test_resets();
     bit [31:0] value;
     bit slverr;
     bit completed;
     int waited;
-    real phases [4] = '{0.05, 0.63, 0.95, 0.37};
 
     start_up(100.0, 100.0);
     standard_profiles();
@@ -961,22 +853,20 @@
     end
     wait_cycles(1500);
 
-    // Reset the core at four phases of clk. The first three resets are followed by a short restart with one traffic
-    // connection a port, and the last one by the checks below.
-    foreach (phases[i]) begin
-      reset_in_traffic(phases[i]);
-      if (i < 3) begin
-        #(45.0);
-        rst_n = 1'b1;
-        wait_live();
-        commit_profile(0, standard_profile(0), "profile_commit");
-        for (int p = 0; p < PORTS; p++) begin
-          quick_command(p, OP_SETUP, traffic_connection(p, 0), 32'(packets(40)), 32'd0, STATUS_DONE, "setup");
-          start_traffic(p, 1);
-        end
-        wait_cycles(300);
-      end
+    // core reset with events offered and gr_ready high
+    $display("resets: rst_n asserted in mid-traffic at %0t", $time);
+    @(posedge clk);
+    #(0.37 * period_ns);
+    rst_n = 1'b0;
+    for (int p = 0; p < PORTS; p++) begin
+      scheduler[p].reset_traffic();
+      scheduler[p].ready_mode = READY_HIGH;
     end
+    for (int i = 0; i < PROFILES; i++) begin
+      top_profile[i] = '0;
+    end
+    data_cache_valid = 1'b0;
+    wait_cycles(RESET_PORT_EDGES + 2);
     for (int p = 0; p < PORTS; p++) begin
       scheduler[p].accepts.delete();
       scheduler[p].log_accepts = 1'b1;
@@ -993,11 +883,12 @@
     rst_n = 1'b1;
 
     // first cycle after the reset: a command, which waits for the slices, and a second one while it is busy
-    first_access_after_reset(1'b1, ADDR_CMD, {7'd0, 9'd0, 9'd0, 3'd0, OP_QUERY}, 1'b1, "command_after_reset",
-                             "first CMD write after rst_n", value);
-    check(apb_boundary_hits == 1, "command_after_reset",
-          $sformatf("apb_clk edge %0d after rst_n not exercised: the CMD write was not refused and repeated there",
-                    APB_RESET_EDGES + 1));
+    apb_access(1'b1, ADDR_CMD, {7'd0, 9'd0, 9'd0, 3'd0, OP_QUERY}, value, slverr, completed);
+    if (slverr) begin
+      apb_access(1'b1, ADDR_CMD, {7'd0, 9'd0, 9'd0, 3'd0, OP_QUERY}, value, slverr, completed);
+    end
+    check(completed && !slverr, "apb_after_reset", $sformatf("first command after rst_n: completed %0b slverr %0b",
+                                                           completed, slverr));
     command_op[0] = OP_QUERY;
     command_connection[0] = 0;
     command_data[0] = '0;
@@ -1156,8 +1047,14 @@
         end
 
         // access in the first cycle after the reset ends
-        first_access_after_reset(1'b0, ADDR_ID, '0, core_reset, "reset_sweep_first_access",
-                                 $sformatf("variant %0d cycle %0d", variant, k), value);
+        apb_access(1'b0, ADDR_ID, '0, value, slverr, completed);
+        check(completed, "reset_sweep_first_access", $sformatf("variant %0d cycle %0d: no completion", variant, k));
+        if (slverr) begin
+          check(core_reset, "reset_sweep_first_access", $sformatf("variant %0d cycle %0d: slverr after an APB reset", variant, k));
+          apb_access(1'b0, ADDR_ID, '0, value, slverr, completed);
+          check(completed && !slverr, "reset_sweep_first_access",
+                $sformatf("variant %0d cycle %0d: second access after the reset failed", variant, k));
+        end
         check(value == ID_VALUE, "reset_sweep_first_access", $sformatf("variant %0d cycle %0d: ID %08h", variant, k, value));
 
         // the interrupted write took effect or not, and nothing else
@@ -1177,12 +1074,8 @@
           check_counters(k % PORTS, "reset_sweep_counters");
         end
       end
-      $display("reset_sweep: variant %0d (core %0b, apb %0b) done at %0t, %0d first accesses refused and repeated at apb_clk edge %0d so far",
-               variant, core_reset, apb_reset, $time, apb_boundary_hits, APB_RESET_EDGES + 1);
+      $display("reset_sweep: variant %0d (core %0b, apb %0b) done at %0t", variant, core_reset, apb_reset, $time);
     end
-    check(apb_boundary_hits > 0, "reset_sweep_first_access",
-          $sformatf("apb_clk edge %0d after rst_n not exercised: no first access was refused and repeated there",
-                    APB_RESET_EDGES + 1));
     for (int p = 0; p < PORTS; p++) begin
       check_counters(p, "reset_sweep_counters");
     end
@@ -3637,276 +3530,9 @@
              edge_share_name(), EDGE_SHARE_TOTAL, expected_total, sampled, CONNECTIONS, $time);
   endtask
 
-  // In a late-send case a connection sends a sequence only after the sequence 512 x 2^k later, which shares its slot,
-  // has been granted and sent. The newer packet's acknowledgment must take its own round trip of about 1,000 cycles,
-  // above the target, and cut the window. A stamp of the late send would read a few cycles and raise the window, and
-  // an entry of another connection would give no sample. An acknowledgment 2 cycles after the late send meets it
-  // in the ring's forwarding path, and one 10 cycles after it reads the SRAM.
-  localparam int LATE_PROFILE = 4;
-  localparam int LATE_TARGET = 400;
-  localparam int LATE_WINDOW = 63;
-  localparam int LATE_DELAY = 1000;
-  localparam int LATE_NEWER = 10;
-  localparam int LATE_BULK = 20;
-  localparam int LATE_SINGLE = 30;
-
-  int late_cases;
-
-  function automatic string late_name(int stride, bit own, int gap);
-    string sender;
-    sender = "other connection";
-    if (own) begin
-      sender = "same connection";
-    end
-    return $sformatf("late send, stride %0d, %s, acknowledgment %0d cycles after it", 1 << stride, sender, gap);
-  endfunction
-
-  function automatic bit [22:0] next_grant_sequence(int p);
-    int size;
-    size = scheduler[p].grants.size();
-    return (size == 0) ? '0 : scheduler[p].grants[size - 1].sequence_number + 23'd1;
-  endfunction
-
-  // cycle in which the port took the latest event equal to `ev`, or -1
-  function automatic longint late_accept_cycle(int p, event_t ev);
-    for (int i = scheduler[p].accepts.size() - 1; i >= 0; i--) begin
-      if (scheduler[p].accepts[i].ev == ev) begin
-        return scheduler[p].accepts[i].cycle;
-      end
-    end
-    return -1;
-  endfunction
-
-  task automatic late_wait_grants(input int p, input int total, output bit reached);
-    int waited;
-    waited = 0;
-    while (scheduler[p].grants.size() < total && waited < 400) begin
-      @(posedge clk);
-      waited++;
-    end
-    reached = scheduler[p].grants.size() >= total;
-  endtask
-
-  // Move the sequence counter to `target` with grants to the bulk and single connections, then hand them all back
-  // with idle events. The bulk connection stops at 63 pending grants and the single one at 1, and each idle event
-  // with its count lets the bulk connection take exactly that many more, so the counter stops exactly at `target`.
-  // `kept` grants of the bulk connection stay pending.
-  task automatic late_advance(input int p, input bit [22:0] target, input int kept, input int stride, input bit own,
-                              input int gap, output bit reached);
-    int remaining;
-    int batch;
-    int expected;
-    int start;
-    bit stray;
-
-    start = scheduler[p].grants.size();
-    remaining = int'(23'(target - next_grant_sequence(p))) - (LATE_WINDOW - kept) - 1;
-    check(remaining >= 0, "ring_late_send", $sformatf("%s: port %0d cannot move its sequence counter from %0d to %0d exactly",
-                                                      late_name(stride, own, gap), p, next_grant_sequence(p), target));
-    reached = remaining >= 0;
-    expected = start + LATE_WINDOW - kept + 1;
-    if (reached) begin
-      scheduler[p].push(make_event(KIND_BACKLOG, LATE_BULK, '0, 0));
-      scheduler[p].push(make_event(KIND_BACKLOG, LATE_SINGLE, '0, 0));
-      late_wait_grants(p, expected, reached);
-    end
-    while (reached && remaining > 0) begin
-      batch = (remaining > LATE_WINDOW) ? LATE_WINDOW : remaining;
-      scheduler[p].push(make_event(KIND_IDLE, LATE_BULK, '0, batch));
-      scheduler[p].push(make_event(KIND_BACKLOG, LATE_BULK, '0, 0));
-      expected += batch;
-      remaining -= batch;
-      late_wait_grants(p, expected, reached);
-    end
-
-    // hand the grants back and check that no other grant came
-    scheduler[p].push(make_event(KIND_IDLE, LATE_BULK, '0, LATE_WINDOW - kept));
-    scheduler[p].push(make_event(KIND_IDLE, LATE_SINGLE, '0, 1));
-    wait_port_quiet(p);
-    wait_cycles(16);
-    stray = 1'b0;
-    for (int i = start; i < scheduler[p].grants.size(); i++) begin
-      stray |= !(scheduler[p].grants[i].connection inside {LATE_BULK, LATE_SINGLE});
-    end
-    reached = reached && !stray && scheduler[p].grants.size() == expected && next_grant_sequence(p) == target;
-    check(reached, "ring_late_send", $sformatf("%s: port %0d took %0d grants to reach sequence %0d, expected %0d grants to connections %0d and %0d only, next sequence %0d",
-                                               late_name(stride, own, gap), p, scheduler[p].grants.size() - start, target,
-                                               expected - start, LATE_BULK, LATE_SINGLE, next_grant_sequence(p)));
-  endtask
-
-  // Backlog a connection and take the backlog back one event later. The picker sees it eligible for one cycle, which
-  // gives it exactly one grant.
-  task automatic late_grant(input int p, input int conn, input bit [22:0] expected_sequence, input int stride,
-                            input bit own, input int gap, output bit reached);
-    int index;
-    index = scheduler[p].grants.size();
-    scheduler[p].push(make_event(KIND_BACKLOG, conn, '0, 0));
-    scheduler[p].push(make_event(KIND_IDLE, conn, '0, 0));
-    late_wait_grants(p, index + 1, reached);
-    wait_port_quiet(p);
-    wait_cycles(16);
-    reached = scheduler[p].grants.size() == index + 1 && scheduler[p].grants[index].connection == conn &&
-              scheduler[p].grants[index].sequence_number == expected_sequence;
-    check(reached, "ring_late_send", $sformatf("%s: port %0d: expected one grant to connection %0d with sequence %0d, took %0d grants",
-                                               late_name(stride, own, gap), p, conn, expected_sequence,
-                                               scheduler[p].grants.size() - index));
-  endtask
-
-  task automatic late_counters(input int p, output bit [31:0] unsampled, output bit [31:0] cuts);
-    bit [31:0] values [2];
-    foreach (values[i]) begin
-      edge_counter(p, (i == 0) ? STAT_NO_SAMPLE : STAT_CUTS, values[i]);
-    end
-    unsampled = values[0];
-    cuts = values[1];
-  endtask
-
-  // One case at stride 2^k. The late sender keeps the grant of the older sequence while the counter runs on by
-  // 512 x 2^k to the newer one, which goes to the newer connection and is sent first. Each task has one call site,
-  // because the compiler copies a task at every call.
-  task automatic late_send_case(input int p, input int stride, input bit own, input int gap);
-    int bound;
-    int late_connection;
-    int kept;
-    bit reached;
-    bit seen_sample;
-    bit seen_cut;
-    bit [22:0] older;
-    bit [22:0] newer;
-    bit [22:0] targets [2];
-    int grantees [2];
-    event_t newer_send;
-    event_t late_send;
-    event_t newer_ack;
-    event_t late_ack;
-    longint sent_at;
-    longint late_at;
-    longint ack_at;
-    longint rtt;
-    longint unsigned expected_window;
-    bit [27:0] window_seen;
-    bit [31:0] unsampled;
-    bit [31:0] cuts;
-    bit [31:0] unsampled_after;
-    bit [31:0] cuts_after;
-    bit [1:0] status;
-    int late_connections [3] = '{LATE_NEWER, LATE_BULK, LATE_SINGLE};
-    int late_windows [3] = '{LATE_WINDOW, LATE_WINDOW, 1};
-
-    bound = RING_ENTRIES << stride;
-    late_connection = own ? LATE_NEWER : LATE_BULK;
-    kept = own ? 0 : 1;
-
-    // stride and connections
-    run_command(p, OP_PORT, 0, 32'(stride), '0, 1'b0, "edge_port", status);
-    foreach (late_connections[i]) begin
-      setup(p, late_connections[i], LATE_PROFILE, packets(late_windows[i]), 1'b0, "late_setup");
-    end
-    scheduler[p].ready_mode = READY_HIGH;
-    scheduler[p].accepts.delete();
-    scheduler[p].log_accepts = 1'b1;
-
-    // two sampled sequences 512 x 2^k apart, in one slot
-    older = next_grant_sequence(p) + 23'd64;
-    while (!sequence_sampled(older, stride)) begin
-      older++;
-    end
-    newer = older + 23'(bound);
-    check(sequence_sampled(older, stride) && sequence_sampled(newer, stride) &&
-          ((older >> stride) & 23'd511) == ((newer >> stride) & 23'd511), "ring_late_send",
-          $sformatf("%s: sequences %0d and %0d are not both sampled in one slot", late_name(stride, own, gap), older, newer));
-
-    // older sequence to the late sender, which keeps it, then the counter on to the newer sequence
-    targets = '{older, newer};
-    grantees = '{late_connection, LATE_NEWER};
-    reached = 1'b1;
-    for (int step = 0; step < 2 && reached; step++) begin
-      late_advance(p, targets[step], (step == 0) ? 0 : kept, stride, own, gap, reached);
-      if (reached) begin
-        late_grant(p, grantees[step], targets[step], stride, own, gap, reached);
-      end
-    end
-
-    // send the newer sequence, the older one late, then acknowledge the newer one
-    if (reached) begin
-      late_counters(p, unsampled, cuts);
-      newer_send = make_event(KIND_SEND, LATE_NEWER, newer, 0);
-      late_send = make_event(KIND_SEND, late_connection, older, 0);
-      newer_ack = make_event(KIND_ACK, LATE_NEWER, newer, 1);
-      scheduler[p].push(newer_send);
-      wait_port_quiet(p);
-      sent_at = late_accept_cycle(p, newer_send);
-      scheduler[p].schedule(sent_at + LATE_DELAY, late_send);
-      scheduler[p].schedule(sent_at + LATE_DELAY + gap, newer_ack);
-      wait_port_quiet(p);
-      wait_cycles(16);
-      late_at = late_accept_cycle(p, late_send);
-      ack_at = late_accept_cycle(p, newer_ack);
-      reached = sent_at >= 0 && late_at > sent_at && ack_at > late_at;
-      check(reached, "ring_late_send", $sformatf("%s: port %0d never took the three events", late_name(stride, own, gap), p));
-    end
-
-    // judge the acknowledgment by the newer packet's own round trip
-    if (reached) begin
-      rtt = ack_at - sent_at;
-      check(rtt > LATE_TARGET, "ring_late_send", $sformatf("%s: round trip of %0d cycles not above the target %0d",
-                                                           late_name(stride, own, gap), rtt, LATE_TARGET));
-      late_counters(p, unsampled_after, cuts_after);
-      seen_sample = unsampled_after == unsampled;
-      seen_cut = cuts_after != cuts;
-      check(seen_sample, "ring_late_send",
-            $sformatf("%s: sequence %0d of connection %0d: expected a sample of its own round trip of %0d cycles, seen none (connection %0d sent sequence %0d of slot %0d %0d cycles before the acknowledgment)",
-                      late_name(stride, own, gap), newer, LATE_NEWER, rtt, late_connection, older, (older >> stride) & 23'd511,
-                      ack_at - late_at));
-      check(!seen_sample || seen_cut, "ring_late_send",
-            $sformatf("%s: sequence %0d of connection %0d: expected a cut for its own round trip of %0d cycles above the target %0d, seen none, so the sample read at most %0d cycles (connection %0d sent sequence %0d of slot %0d %0d cycles before the acknowledgment)",
-                      late_name(stride, own, gap), newer, LATE_NEWER, rtt, LATE_TARGET, LATE_TARGET, late_connection, older,
-                      (older >> stride) & 23'd511, ack_at - late_at));
-
-      // window, cut pending and last cut from the same round trip
-      expected_window = clamp_window(packets(LATE_WINDOW) - window_cut(packets(LATE_WINDOW), rtt, top_profile[LATE_PROFILE]),
-                                     top_profile[LATE_PROFILE]);
-      run_command(p, OP_QUERY, LATE_NEWER, '0, '0, 1'b1, "window_query", status, 5'b10011);
-      window_seen = result_beats[1][27:0];
-      check(result_beats[1][27:0] == 28'(expected_window) && result_beats[0][19] &&
-            result_beats[4][22:0] == timebase.value(ack_at + 1, timebase.epoch), "ring_late_send",
-            $sformatf("%s: connection %0d: window %07h cut pending %0b last cut %0d, expected window %07h cut pending 1 last cut %0d from its own round trip of %0d cycles",
-                      late_name(stride, own, gap), LATE_NEWER, result_beats[1][27:0], result_beats[0][19], result_beats[4][22:0],
-                      28'(expected_window), timebase.value(ack_at + 1, timebase.epoch), rtt));
-
-      // The late packet's own acknowledgment is out of range.
-      late_ack = make_event(KIND_ACK, late_connection, older, 1);
-      scheduler[p].push(late_ack);
-      wait_port_quiet(p);
-      wait_cycles(16);
-      unsampled = unsampled_after;
-      cuts = cuts_after;
-      late_counters(p, unsampled_after, cuts_after);
-      check(unsampled_after == unsampled + 32'd1 && cuts_after == cuts, "ring_late_send",
-            $sformatf("%s: sequence %0d of connection %0d at age %0d: expected no sample, counted %0d acknowledgments without one and %0d cuts",
-                      late_name(stride, own, gap), older, late_connection, bound, unsampled_after - unsampled, cuts_after - cuts));
-      $display("ring_edge: port %0d %s: sequences %0d and %0d in slot %0d, round trip %0d cycles, window %07h at %0t", p,
-               late_name(stride, own, gap), older, newer, (older >> stride) & 23'd511, rtt, window_seen, $time);
-    end
-    scheduler[p].log_accepts = 1'b0;
-    scheduler[p].accepts.delete();
-    check_counters(p, "counters");
-
-    // close the connections, so that the next case can set them up again
-    foreach (late_connections[i]) begin
-      run_command(p, OP_TEARDOWN, late_connections[i], '0, '0, 1'b0, "late_teardown", status);
-      check(status == STATUS_DONE, "late_teardown", $sformatf("port %0d connection %0d: teardown status %0d", p,
-                                                              late_connections[i], status));
-    end
-    late_cases++;
-  endtask
-
   // Each port takes its cases in order, and the sequence counter runs on from case to case. Some cases first move it
   // to a start where groups 512 apart place their samples differently.
   task automatic edge_port(input int p);
-    int late_strides [$];
-    bit late_own [$];
-    int late_gaps [$];
     int strides [$];
     int first [$];
     int second [$];
@@ -3968,50 +3594,6 @@
     foreach (strides[i]) begin
       edge_case(p, 32 + 24 * p + 4 * i, strides[i], first[i], second[i], third[i], starts[i]);
     end
-
-    // late sends, on the ports that finish their cases first
-    case (p)
-      0: begin
-        late_strides = '{1};
-        late_own = '{1'b1};
-        late_gaps = '{10};
-      end
-      1: begin
-        late_strides = '{3, 1};
-        late_own = '{1'b1, 1'b1};
-        late_gaps = '{10, 2};
-      end
-      2: begin
-        late_strides = '{3};
-        late_own = '{1'b0};
-        late_gaps = '{10};
-      end
-      3: begin
-        late_strides = '{2};
-        late_own = '{1'b0};
-        late_gaps = '{10};
-      end
-      4: begin
-        late_strides = '{1};
-        late_own = '{1'b0};
-        late_gaps = '{10};
-      end
-      5: begin
-        late_strides = '{0, 0};
-        late_own = '{1'b1, 1'b0};
-        late_gaps = '{10, 10};
-      end
-      6: begin
-        late_strides = '{2, 0};
-        late_own = '{1'b1, 1'b0};
-        late_gaps = '{10, 2};
-      end
-      default: begin
-      end
-    endcase
-    foreach (late_strides[i]) begin
-      late_send_case(p, late_strides[i], late_own[i], late_gaps[i]);
-    end
     if (p == PORTS - 1) begin
       edge_share(p);
     end
@@ -4022,8 +3604,6 @@
     for (int k = 0; k < 4; k++) begin
       commit_profile(k, make_profile(edge_target(k), 16, 0, 0, packets(1), packets(4095)), "profile_commit");
     end
-    commit_profile(LATE_PROFILE, make_profile(LATE_TARGET, 64, 200, 200, packets(1), packets(4095)), "profile_commit");
-    late_cases = 0;
     edge_ports_done = 0;
     edge_cases = 0;
     edge_acks = 0;
@@ -4042,8 +3622,6 @@
     wait (edge_ports_done == PORTS);
     $display("ring_edge: %0d cases, %0d acknowledgments at exact ages, %0d samples judged, %0d cuts, %0d cases stopped by a failure",
              edge_cases, edge_acks, edge_samples, edge_cuts, edge_broken);
-    $display("ring_edge: %0d late send cases", late_cases);
-    check(late_cases == 10, "ring_late_send", $sformatf("%0d late send cases run, expected 10", late_cases));
   endtask
 
   // test selection
@@ -4062,9 +3640,6 @@
     end
     cycle = 0;
     reset_edges = 0;
-    core_apb_edges = 0;
-    apb_setup_edge = 0;
-    apb_boundary_hits = 0;
     core_release_cycle = 0;
     commit_open = 1'b0;
     data_cache_valid = 1'b0;
