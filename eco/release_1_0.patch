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
