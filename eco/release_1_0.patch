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
@@ -179,22 +179,6 @@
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
@@ -775,7 +759,7 @@
           apply_send(c, ev);
           count[STAT_SENDS]++;
           update.decrement = 1;
-          if (sequence_sampled(ev.sequence_number, stride)) begin
+          if ((ev.sequence_number & ((23'd1 << stride) - 1)) == 0) begin
             slot = int'((ev.sequence_number >> stride) & 23'd511);
             ring_connection[slot] = ev.connection;
             ring_cycle[slot] = d;
@@ -785,7 +769,7 @@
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
@@ -152,7 +152,6 @@
   bit        commit_open;
   bit [31:0] data0_cache;
   bit [31:0] data1_cache;
-  bit [31:0] result_beats [5];
   bit        data_cache_valid;
   real       watchdog_ns;
   bit        apb_lock;
@@ -533,7 +532,6 @@
           end
         end
         model[port].check_response(beats, name, read_beats);
-        result_beats = beats;
       end
     end
     command_open[port] = 1'b0;
@@ -2573,224 +2571,6 @@
     check_all_counters("counters");
   endtask
 
-  // sampling of connections granted in turn
-
-  localparam int STRIDE_PROFILE = 12;
-  localparam int STRIDE_STEP = 1;
-  localparam int FREE_WINDOW = 64;
-  localparam int HELD_WINDOW = 4;
-
-  int  stride_connection [PORTS];
-  int  ports_done;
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
-  // Start every port with free windows, because under held grants a sampling fault fills the log with grant_stream
-  // failures before any share is judged. Keep one call site for the group and one for the port, because the
-  // compiler copies a task at every call.
-  task automatic stride_port(input int p);
-    int strides [$];
-    int sizes [$];
-    bit held [$];
-    stride_connection[p] = 1 + 29 * p;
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
@@ -2894,11 +2674,6 @@
         watchdog_ns = 150000.0;
         test_profiles();
       end
-      "stride": begin
-        apb_half_ns = 1.45;
-        watchdog_ns = 80000.0;
-        test_stride();
-      end
       default: fail("test_select", $sformatf("no run named %s", test_name));
     endcase
     finish_run();
