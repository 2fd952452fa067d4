diff -ru a/rtl/bank.sv b/rtl/bank.sv
--- a/rtl/bank.sv
+++ b/rtl/bank.sv
@@ -67,7 +67,8 @@
   output logic [7:0]       g3_release,
 
   output logic             length_error,
-  output logic [1:0]       record_dropped
+  output logic [1:0]       record_dropped,
+  output logic             credit_clipped
 );
 
   localparam logic [2:0] KIND_GRANT  = 3'd0;
@@ -358,6 +359,7 @@
     .record_qp              (local_qp),
     .record_credit          (local_credit),
     .record_dropped         (record_dropped),
+    .credit_clipped         (credit_clipped),
     .drain_valid            (drain_valid),
     .drain_row              (drain_row),
     .table_high             (table_high),
diff -ru a/rtl/bawku_tg.sv b/rtl/bawku_tg.sv
--- a/rtl/bawku_tg.sv
+++ b/rtl/bawku_tg.sv
@@ -133,6 +133,7 @@
   logic [1:0]                 record_dropped;
   logic [1:0]                 unknown_record;
   logic                       length_error;
+  logic                       credit_clipped;
   logic [NUM_BANKS-1:0]       bank_ring_valid;
   logic                       bank_ring_write;
   logic [1:0]                 bank_ring_register;
@@ -176,6 +177,7 @@
     .record_dropped    (record_dropped),
     .unknown_record    (unknown_record),
     .length_error      (length_error),
+    .credit_clipped    (credit_clipped),
     .bank_valid        (bank_ring_valid),
     .bank_write        (bank_ring_write),
     .bank_register     (bank_ring_register),
@@ -369,6 +371,7 @@
   logic [NUM_BANKS-1:0][7:0]   g3_release;
   logic [NUM_BANKS-1:0]        bank_length_error;
   logic [NUM_BANKS-1:0][1:0]   bank_record_dropped;
+  logic [NUM_BANKS-1:0]        bank_credit_clipped;
 
   for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
     bank #(
@@ -429,12 +432,14 @@
       .g3_blocks         (g3_blocks[b]),
       .g3_release        (g3_release[b]),
       .length_error      (bank_length_error[b]),
-      .record_dropped    (bank_record_dropped[b])
+      .record_dropped    (bank_record_dropped[b]),
+      .credit_clipped    (bank_credit_clipped[b])
     );
   end
 
   always_comb begin
     length_error   = |bank_length_error;
+    credit_clipped = |bank_credit_clipped;
     record_dropped = '0;
     for (int b = 0; b < NUM_BANKS; b++) begin
       record_dropped = record_dropped | bank_record_dropped[b];
diff -ru a/rtl/config_decode.sv b/rtl/config_decode.sv
--- a/rtl/config_decode.sv
+++ b/rtl/config_decode.sv
@@ -28,6 +28,7 @@
   input  logic [1:0]                  record_dropped,
   input  logic [1:0]                  unknown_record,
   input  logic                        length_error,
+  input  logic                        credit_clipped,
 
   output logic [NUM_BANKS-1:0]        bank_valid,
   output logic                        bank_write,
@@ -114,7 +115,7 @@
   assign credit_vl = command_address[2:0];
 
   // control
-  logic [4:0] errors;
+  logic [5:0] errors;
   logic       waiting;
   logic       answered;
   logic       local_command;
@@ -139,11 +140,11 @@
       bank_valid   <= '0;
       table_valid  <= '0;
     end else begin
-      logic [4:0] errors_next;
+      logic [5:0] errors_next;
 
       errors_next = errors;
       if (local_command && is_errors && command_write) begin
-        errors_next = errors & ~command_data[4:0];
+        errors_next = errors & ~command_data[5:0];
       end
 
       for (int b = 0; b < NUM_BANKS; b++) begin
@@ -160,7 +161,7 @@
       end
 
       // sticky errors, a new error wins over a clear
-      errors <= errors_next | {length_error, unknown_record, record_dropped};
+      errors <= errors_next | {credit_clipped, length_error, unknown_record, record_dropped};
     end
   end
 
@@ -211,7 +212,7 @@
         end
       end
     end else if (is_errors) begin
-      command_read_data <= {59'd0, errors};
+      command_read_data <= {58'd0, errors};
     end else if (is_port) begin
       command_read_data <= {48'd0, max_blocks[port], 7'd0, port_enable[port]};
       if (command_write && port_enable[port] && command_data[15:8] != max_blocks[port]) begin
@@ -288,4 +289,8 @@
     assign ccti_min[p]      = min_value;
   end
 
+  // a clip wins over a clear of bit 5 in the same cycle
+  clip_wins_clear : assert property (@(posedge clk) disable iff (rst || $isunknown(rst))
+                                     credit_clipped |=> errors[5]);
+
 endmodule
diff -ru a/rtl/qp_state.sv b/rtl/qp_state.sv
--- a/rtl/qp_state.sv
+++ b/rtl/qp_state.sv
@@ -33,6 +33,7 @@
   input  logic [1:0][7:0]  record_qp,
   input  logic [1:0][15:0] record_credit,
   output logic [1:0]       record_dropped,
+  output logic             credit_clipped,
 
   // drain requests and table pressure
   output logic [1:0]       drain_valid,
@@ -89,6 +90,7 @@
   logic [7:0]       becn_used;
   logic [7:0][7:0]  becn_qp;
   logic [7:0][8:0]  becn_raise;
+  logic [7:0]       merge_clipped;
 
   // G1 to G2
   always_ff @(posedge clk) begin
@@ -149,6 +151,10 @@
   logic [1:0][7:0]  g2_release;
   logic [1:0][8:0]  g2_cct_index;
 
+  // the carry of the credit add, kept as a net of its own so that the clip
+  // flag takes it with one load and leaves the loop's gates as they are
+  (* keep *) logic [1:0] g2_credit_carry;
+
   // read, merge, charge and write back
   always_comb begin
     for (int h = 0; h < 2; h++) begin
@@ -188,6 +194,7 @@
       credit_wide = {1'b0, word[39:24]} + {1'b0, pending_credit};
       credit_less = word[39:24] + pending_credit - 16'd1;
       credit      = credit_wide[16] ? 16'hffff : credit_wide[15:0];
+      g2_credit_carry[h] = credit_wide[16];
 
       // pending BECNs carry the increase of the port they arrived on
       raised = {1'b0, word[48:40]} + {1'b0, pending_raise};
@@ -346,6 +353,30 @@
     last_word <= word_out;
   end
 
+  // Credit lost to the ceiling, in a merge or in a state access. The G2
+  // carry is registered as it is and qualified at G3, where a ring write,
+  // which replaces the credit, and a slot without an access drop out.
+  logic [7:0] merge_clip_seen;
+  logic [1:0] carry_seen;
+  logic [1:0] g3_keeps_credit;
+  logic [1:0] state_clip_seen;
+
+  always_ff @(posedge clk) begin
+    carry_seen <= g2_credit_carry;
+    for (int h = 0; h < 2; h++) begin
+      g3_keeps_credit[h] <= g2_kind[h] != KIND_WRITE;
+    end
+    if (rst) begin
+      merge_clip_seen <= '0;
+      state_clip_seen <= '0;
+    end else begin
+      merge_clip_seen <= merge_clipped;
+      state_clip_seen <= carry_seen & g3_valid & g3_keeps_credit;
+    end
+  end
+
+  assign credit_clipped = merge_clip_seen != 8'd0 || state_clip_seen != 2'd0;
+
   // pending tables: merge, allocate and consume, all entries in parallel
   function automatic logic [15:0] free_two(input logic [7:0] free);
     logic [7:0] before_one;
@@ -518,6 +549,14 @@
       becn_next   = (becn_keep[e] ? {2'd0, becn_raise[e]} : 11'd0) + {1'b0, becn_addend};
     end
 
+    // kept as nets of their own, so that the flag can reuse the sum's saturation
+    (* keep *) logic credit_written;
+    (* keep *) logic credit_saturated;
+
+    assign credit_written   = credit_target[0][e] || credit_target[1][e];
+    assign credit_saturated = credit_next[17:16] != 2'd0;
+    assign merge_clipped[e] = credit_written && credit_saturated;
+
     clock_gate u_credit_sum_gate (
       .clock       (clk),
       .enable      (rst || credit_target[0][e] || credit_target[1][e] || credit_consumed[e]),
@@ -552,7 +591,7 @@
     logic [7:0]  becn_owner;
 
     always_ff @(posedge credit_sum_clock) begin
-      sum <= (credit_next[17:16] != 2'd0) ? 16'hffff : credit_next[15:0];
+      sum <= credit_saturated ? 16'hffff : credit_next[15:0];
     end
 
     always_ff @(posedge credit_qp_clock) begin
diff -ru a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -32,7 +32,7 @@
   localparam logic [23:0] ADDRESS_ID     = 24'h000000;
   localparam logic [23:0] ADDRESS_STATUS = 24'h000001;
 
-  localparam logic [63:0] ID_WORD = {48'd0, 8'd1, 8'(NUM_BANKS)};
+  localparam logic [63:0] ID_WORD = {48'd0, 8'd2, 8'(NUM_BANKS)};
 
   typedef enum logic [2:0] {
     NODE_IDLE,
