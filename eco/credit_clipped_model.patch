--- a/model/bawku_tg_model.sv
+++ b/model/bawku_tg_model.sv
@@ -35,6 +35,14 @@
   localparam int ERR_DROPPED = 0;
   localparam int ERR_UNKNOWN = 2;
   localparam int ERR_LENGTH = 4;
+  localparam int ERR_CLIPPED = 5;
+
+  // a record's clip is in ERRORS from t + 5 in its merge, or two cycles after its QP's next
+  // memory slot, which drains the pending entry within two visits
+  localparam int CLIP_EARLY = 5;
+  localparam int CLIP_LATE = 133;
+  // grants of an active QP that may be charged before its record merges, unseen at the east pins
+  localparam int CLIP_SLACK = 80;
 
   typedef enum int {
     REG_NONE, REG_ID, REG_STATUS, REG_ERRORS, REG_PORT_CONFIG, REG_PORT_HOLDOFF,
@@ -165,6 +173,14 @@
     longint queued;
   } reload_t;
 
+  // a clip of credit: ERRORS bit 5 may show from early on, and does from late on when sure
+  typedef struct {
+    int qp;
+    longint early;
+    longint late;
+    bit sure;
+  } clip_t;
+
   class bawku_tg_model;
 
     int num_banks = 8;
@@ -225,7 +241,12 @@
     longint committed[2][8];
 
     // errors
-    bit [4:0] errors;
+    bit [5:0] errors;
+    clip_t clips[$];
+    bit clip_either;
+    longint state_write_start[MAX_QPS];
+    longint pair_cycle[MAX_QPS];
+    int pair_amount[MAX_QPS];
 
     function new();
       reset_state(0);
@@ -275,6 +296,8 @@
         credit_loose[q] = 0;
         credit_cut[q] = 0;
         credit_cut_cycle[q] = -NEVER;
+        state_write_start[q] = NEVER;
+        pair_cycle[q] = -NEVER;
         qp_length[q] = 0;
         qp_template[q] = '0;
         template_prev[q] = '0;
@@ -295,6 +318,8 @@
       bound_qps.delete();
       worst_wait = 0;
       errors = '0;
+      clips.delete();
+      clip_either = 0;
     endfunction
 
     function bit qp_exists(int qp);
@@ -388,17 +413,22 @@
     endfunction
 
     // expected read data and the bits that are compared
-    function void expected_read(logic [23:0] addr, output logic [63:0] value, output logic [63:0] mask);
+    function void expected_read(logic [23:0] addr, output logic [63:0] value, output logic [63:0] mask,
+                                input longint sent = core_cycle, input longint answer = core_cycle);
       reg_addr_t r = decode(addr);
       value = '0;
       mask = '1;
       case (r.kind)
-        REG_ID: value = {48'd0, 8'd1, 8'(num_banks)};
+        REG_ID: value = {48'd0, 8'd2, 8'(num_banks)};
         REG_STATUS: begin
           value[0] = core_ready;
           mask[1] = 1'b0;
         end
-        REG_ERRORS: value[4:0] = errors;
+        REG_ERRORS: begin
+          clip_settle(sent);
+          value[5:0] = errors;
+          if (!errors[ERR_CLIPPED] && (clip_either || clip_shown(answer))) mask[ERR_CLIPPED] = 1'b0;
+        end
         REG_PORT_CONFIG: begin
           value[0] = port_enable[r.port];
           value[15:8] = 8'(max_blocks[r.port]);
@@ -439,11 +469,13 @@
             qp_port[q] = int'(data[1]);
             qp_vl[q] = int'(data[4:2]);
           end
-        REG_QP_STATE:
+        REG_QP_STATE: begin
+          state_write_start[q] = start;
           if (qp_enable[q]) begin
             credit_loose[q] = 1;
             spacing_hold[q] = NEVER;
           end
+        end
         REG_QP_TEMPLATE: begin
           template_prev[q] = qp_template[q];
           qp_template[q] = data;
@@ -471,7 +503,10 @@
       reg_addr_t r = decode(addr);
       int q = r.qp;
       case (r.kind)
-        REG_ERRORS: errors &= ~data[4:0];
+        REG_ERRORS: begin
+          if (data[ERR_CLIPPED]) clip_clear(start, finish);
+          errors &= ~data[5:0];
+        end
         REG_PORT_CONFIG: begin
           foreach (bound_qps[i]) begin
             int b = bound_qps[i];
@@ -513,6 +548,7 @@
           end else begin
             credit_loose[q] = 1;
           end
+          clip_state_write(q, start);
           qp_credit[q] = int'(data[39:24]);
           credit_cut[q] = 0;
           recent_credit[q].delete();
@@ -557,6 +593,7 @@
         end
         2: if (qp_exists(q)) begin
           int increment = int'(rec[15:0]);
+          clip_record(q, increment, cycle);
           qp_credit[q] = qp_credit[q] + increment;
           // grants up to t + 1 are charged before the record merges at a state read, so at
           // saturation they come out of the part that was cut off
@@ -578,6 +615,53 @@
       endcase
     endfunction
 
+    // credit clips
+    // two records of one cycle for one QP share an entry, so their own sum clips in the merge,
+    // in ERRORS from t + 5. Any other clip may be in a merge or at the QP's next memory slot,
+    // and is sure only when no unseen grant or QP_STATE write can take the excess first
+    function void clip_record(int q, int increment, longint cycle);
+      int over = qp_credit[q] + increment - 65535;
+      bit quiet = !qp_enable[q] && !enable_pending[q] && disable_end[q] < cycle - 100 && !credit_loose[q];
+      int slack = quiet ? 0 : CLIP_SLACK;
+      if (pair_cycle[q] == cycle && pair_amount[q] + increment > 65535)
+        clips.push_back('{qp: q, early: cycle + CLIP_EARLY, late: cycle + CLIP_EARLY, sure: 1});
+      else if (over > (credit_loose[q] ? -slack : 0))
+        clips.push_back('{qp: q, early: cycle + CLIP_EARLY, late: cycle + CLIP_LATE,
+                          sure: over > slack && state_write_start[q] == NEVER});
+      pair_cycle[q] = cycle;
+      pair_amount[q] = increment;
+    endfunction
+
+    // clips that must have shown by the given cycle, and those that may have
+    function void clip_settle(longint cycle);
+      for (int i = clips.size() - 1; i >= 0; i--)
+        if (clips[i].late <= cycle) begin
+          if (clips[i].sure) errors[ERR_CLIPPED] = 1'b1;
+          else clip_either = 1;
+          clips.delete(i);
+        end
+    endfunction
+
+    function bit clip_shown(longint cycle);
+      foreach (clips[i]) if (clips[i].early <= cycle) return 1;
+      return 0;
+    endfunction
+
+    // a write clearing bit 5 in some cycle of its window; a clip set in that cycle or later stays,
+    // so only a clip in ERRORS from after the window is sure to outlive the clear
+    function void clip_clear(longint start, longint finish);
+      clip_settle(start);
+      clip_either = 0;
+      foreach (clips[i]) if (clips[i].early <= finish) clips[i].sure = 0;
+    endfunction
+
+    // the slot of a QP_STATE write discards the pending credit that would have clipped there
+    function void clip_state_write(int q, longint start);
+      clip_settle(start);
+      foreach (clips[i]) if (clips[i].qp == q && clips[i].early != clips[i].late) clips[i].sure = 0;
+      state_write_start[q] = NEVER;
+    endfunction
+
     function int delay_low(int port, int lo, int hi, longint grant);
       int d = 32767;
       if (ccti_timer[port] != 0) lo = ccti_min[port];
