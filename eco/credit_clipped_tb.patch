--- a/tb/bawku_tg_tb.sv
+++ b/tb/bawku_tg_tb.sv
@@ -629,7 +629,7 @@
     if (r.status == ST_DONE && command == CMD_WRITE) model.apply_write(addr, data, r.sent_core, r.answer_core);
     if (r.status == ST_DONE && command == CMD_READ) begin
       logic [63:0] value, mask;
-      model.expected_read(addr, value, mask);
+      model.expected_read(addr, value, mask, r.sent_core, r.answer_core);
       if (((r.data ^ value) & mask) != 0)
         failure($sformatf("cycle %0d: read 0x%06x gave 0x%016x, expected 0x%016x under mask 0x%016x",
                           cyc, addr, r.data, value, mask));
@@ -726,7 +726,7 @@
       failure("ID read failed");
       return;
     end
-    if (r.data[15:8] != 8'd1) failure($sformatf("ID version %0d", r.data[15:8]));
+    if (r.data[15:8] != 8'd2) failure($sformatf("ID version %0d", r.data[15:8]));
     if (r.data[7:0] == 0 || r.data[7:0] > 16) failure($sformatf("ID gives %0d banks", r.data[7:0]));
     else model.num_banks = int'(r.data[7:0]);
     if (r.data[63:16] != 0) failure($sformatf("ID unnamed bits 0x%016x", r.data));
@@ -2136,7 +2136,7 @@
         if (!r.got || r.status != ST_DONE || r.data[0] != 1'b0)
           failure($sformatf("STATUS during a core reset: got %0d status %0d data 0x%0h", r.got, r.status, r.data));
         access(0, CMD_READ, ADDR_ID, '0, r);
-        if (!r.got || r.status != ST_DONE || r.data != {48'd0, 8'd1, 8'(model.num_banks)})
+        if (!r.got || r.status != ST_DONE || r.data != {48'd0, 8'd2, 8'(model.num_banks)})
           failure($sformatf("ID during a core reset: got %0d status %0d data 0x%0h", r.got, r.status, r.data));
         access(0, CMD_WRITE, ADDR_ID, 64'h1, r);
         if (!r.got || r.status != ST_REFUSED)
@@ -2220,6 +2220,208 @@
     final_quiet('{reset_qps[0], reset_qps[1]});
   endtask
 
+  // ERRORS bit 5, credit lost to the ceiling
+  int ring_offset;
+
+  task automatic expect_clipped(bit set, string what);
+    logic [63:0] data;
+    read(ADDR_ERRORS, data);
+    if (data[ERR_CLIPPED] !== set)
+      failure($sformatf("cycle %0d: ERRORS 0x%02x after %s, bit 5 expected %0d", cyc, data[5:0], what, set));
+  endtask
+
+  task automatic clear_clipped();
+    write(ADDR_ERRORS, 64'h20);
+    expect_clipped(0, "a write of 1 to bit 5");
+  endtask
+
+  // records for seven other QPs of the half take the entries ahead, so that the QP's entry is
+  // still pending when the next records arrive, on port 0 and 1 where given
+  task automatic pending_merge(int q, int first, int second, int other);
+    longint at = cyc + 4;
+    for (int i = 0; i < 7; i++) send_record(i % 2, credit_record(q + 2 * (i + 1), 1), at + i / 2);
+    send_record(1, credit_record(q, first), at + 3);
+    if (second > 0) send_record(0, credit_record(q, second), at + 4);
+    if (other > 0) send_record(1, credit_record(q, other), at + 4);
+    cycles(40);
+  endtask
+
+  // a ring write whose last byte is expected d cycles before the records, on port 0 and 1 where
+  // given; the write starts on a ring edge, so its last byte leaves a steady number of cycles
+  // later. Records of 1 for five QPs from the filler on, if one is given, take the entries
+  // below the record of port 1, all arriving before the first of them drains
+  task automatic aligned_write(logic [23:0] addr, logic [63:0] value, logic [63:0] first, logic [63:0] second,
+                               int filler, bit phased, int d, output longint at, output longint sent);
+    longint start;
+    // 80 ring cycles are exactly 799 core cycles, so writes started on one ring cycle modulo 80
+    // meet the core clock at one phase and reach the core the same number of cycles after their
+    // last byte
+    do @(negedge ring_clk);
+    while (phased && ring.cycle % 80 != 0);
+    start = cyc;
+    at = start + ring_offset + d;
+    if (filler >= 0)
+      for (int i = 0; i < 5; i++) send_record(i % 2, credit_record(filler + 2 * i, 1), at - 2 + i / 2);
+    if (first != '0) send_record(0, first, at);
+    if (second != '0) send_record(1, second, at);
+    write(addr, value);
+    ring_offset = int'(answer.sent_core - start);
+    sent = answer.sent_core;
+  endtask
+
+  // a pair of records for a fresh QP clips in its merge, in ERRORS from cycle at + 5, against a
+  // write clearing bit 5 whose last byte leaves in cycle sent
+  task automatic clear_trial(int q, int d, output bit seen);
+    longint at;
+    longint sent;
+    logic [63:0] data;
+    aligned_write(ADDR_ERRORS, 64'h20, credit_record(q, 40000), credit_record(q, 30000), -1, 1, d - 5, at, sent);
+    until_cycle(at + 20);
+    read(ADDR_ERRORS, data);
+    seen = data[ERR_CLIPPED];
+    if (verbose) $display("clip: clear trial d %0d, record %0d, last byte %0d, bit 5 %0d", d, at, sent, seen);
+  endtask
+
+  // a record of 65,535 for a QP holding 1, against a QP_STATE write of the given credit; records
+  // for five QPs of its half drain first and keep it pending for some cycles
+  task automatic state_trial(int q, int written, int d, output bit seen);
+    longint at;
+    longint sent;
+    logic [63:0] data;
+    aligned_write(qp_addr(q, 1), qp_state_word(0, written, 0, 64), '0, credit_record(q, 65535), 16'h0c1, 0, d, at,
+                  sent);
+    until_cycle(at + 20);
+    read(ADDR_ERRORS, data);
+    seen = data[ERR_CLIPPED];
+    if (seen) write(ADDR_ERRORS, 64'h20);
+    if (verbose) $display("clip: state trial credit %0d d %0d, record %0d, last byte %0d, bit 5 %0d", written, d, at,
+                          sent, seen);
+  endtask
+
+  task automatic test_clip();
+    int last;
+    int fresh;
+    int lo;
+    int hi;
+    bit seen;
+    bring_up();
+    last = 256 * (model.num_banks - 1);
+    ring_offset = 130;
+
+    // exactly 65,535 sets nothing: a pair of one cycle, a pending entry, a stored credit
+    send_record(0, credit_record(16'h010, 30000), cyc + 4);
+    send_record(1, credit_record(16'h010, 35535), cyc + 4);
+    set_qp(16'h011, 0, 0, 64, 65000, 0, 0, 0);
+    send_record(0, credit_record(16'h011, 535), cyc + 4);
+    pending_merge(16'h020, 30000, 0, 35535);
+    expect_clipped(0, "credit of exactly 65,535");
+    check_read(qp_addr(16'h010, 1));
+    check_read(qp_addr(16'h011, 1));
+    check_read(qp_addr(16'h020, 1));
+
+    // records merging past the ceiling in a pending entry of each half, from either port and
+    // from both, up to a sum of 2 to the 17th; with no stored credit the memory slot alone would
+    // not clip. Other bits' clears keep bit 5
+    pending_merge(16'h040, 40000, 0, 30000);
+    expect_clipped(1, "a merge past 65,535");
+    check_read(qp_addr(16'h040, 1));
+    clear_clipped();
+    pending_merge(last + 16'h020, 40000, 30000, 0);
+    expect_clipped(1, "a merge past 65,535");
+    check_read(qp_addr(last + 16'h020, 1));
+    clear_clipped();
+    pending_merge(last + 16'h041, 65535, 65535, 2);
+    expect_clipped(1, "a merge past 65,535");
+    write(ADDR_ERRORS, 64'h1f);
+    expect_clipped(1, "a write of 1 to bits 4:0");
+    clear_clipped();
+
+    // a pair of one cycle sharing an entry
+    send_record(0, credit_record(last + 16'h070, 40000), cyc + 4);
+    send_record(1, credit_record(last + 16'h070, 30000), cyc + 4);
+    cycles(40);
+    expect_clipped(1, "two records of one cycle past 65,535");
+    check_read(qp_addr(last + 16'h070, 1));
+    clear_clipped();
+
+    // pending credit onto a stored credit near the ceiling, in each half
+    set_qp(16'h060, 0, 0, 64, 65000, 0, 0, 0);
+    send_record(1, credit_record(16'h060, 1000), cyc + 4);
+    cycles(40);
+    expect_clipped(1, "a memory slot past 65,535");
+    check_read(qp_addr(16'h060, 1));
+    clear_clipped();
+    set_qp(last + 16'h061, 0, 0, 64, 65534, 0, 0, 0);
+    send_record(0, credit_record(last + 16'h061, 2), cyc + 4);
+    cycles(40);
+    expect_clipped(1, "a memory slot past 65,535");
+    check_read(qp_addr(last + 16'h061, 1));
+    clear_clipped();
+
+    // a clip against a write clearing bit 5. The pins do not show the cycle of the clear, and the
+    // bench does not look inside the design, so the clip is moved over the write's window by
+    // bisection until the bit goes from cleared to kept. Every write starts at one phase of the
+    // two clocks, so the clear keeps its cycle and one of the two trials at the edge has the clip
+    // in the cycle of the clear. The bench cannot tell which one, so either value is taken there
+    // (the model masks bit 5 for clips between the write's last byte and its answer)
+    fresh = 16'h080;
+    lo = -20;
+    hi = 100;
+    clear_trial(fresh++, lo, seen);
+    if (seen) failure("clip: bit 5 kept for a clip before the write that clears it");
+    clear_trial(fresh++, hi, seen);
+    if (!seen) failure("clip: bit 5 cleared by a write answered before the clip");
+    while (hi - lo > 1) begin
+      int mid = (lo + hi) / 2;
+      clear_trial(fresh++, mid, seen);
+      if (seen) hi = mid;
+      else lo = mid;
+    end
+    $display("clip: a write clearing bit 5 keeps clips in ERRORS from %0d cycles after its last byte", hi);
+    write(ADDR_ERRORS, 64'h20);
+
+    // a record against a QP_STATE write of its QP; with a written credit of 0 only records
+    // drained before the write's slot clip, so bisection finds the first record that the slot
+    // takes. With a written credit of 1 the records after the slot clip as well, and records a
+    // few cycles after that edge are still pending at the slot and must set nothing
+    fresh = 16'h0a1;
+    for (int i = 0; i < 16; i++) send_record(0, credit_record(fresh + 2 * i, 1), cyc + 4 + 2 * i);
+    cycles(100);
+    lo = -40;
+    hi = 120;
+    state_trial(fresh, 0, lo, seen);
+    fresh += 2;
+    if (!seen) failure("clip: no bit 5 for a record drained before a QP_STATE write");
+    state_trial(fresh, 0, hi, seen);
+    fresh += 2;
+    if (seen) failure("clip: bit 5 for a record after a QP_STATE write of credit 0");
+    while (hi - lo > 1) begin
+      int mid = (lo + hi) / 2;
+      state_trial(fresh, 0, mid, seen);
+      fresh += 2;
+      if (seen) lo = mid;
+      else hi = mid;
+    end
+    $display("clip: a QP_STATE write takes records from %0d cycles after its last byte", hi);
+    for (int d = hi + 2; d <= hi + 5; d += 3) begin
+      state_trial(fresh, 1, d, seen);
+      fresh += 2;
+      if (seen) failure($sformatf("clip: bit 5 set by a record %0d cycles after the last byte of a QP_STATE write", d));
+    end
+    state_trial(fresh, 1, 120, seen);
+    if (!seen) failure("clip: no bit 5 for a record onto a written credit of 1");
+
+    // a core reset clears the bit
+    send_record(0, credit_record(16'h012, 65535), cyc + 4);
+    send_record(1, credit_record(16'h012, 65535), cyc + 4);
+    cycles(40);
+    expect_clipped(1, "two records of 65,535 in one cycle");
+    core_reset(4 * RING_PERIOD + 0.01);
+    wait_ready();
+    check_read(ADDR_ERRORS);
+    check_read(ADDR_ID);
+  endtask
+
 
   task automatic run_test(string name);
     case (name)
@@ -2235,6 +2437,7 @@
       "credit": test_credit();
       "overflow": test_overflow();
       "saturate": test_saturate();
+      "clip": test_clip();
       default: failure($sformatf("no test named %s", name));
     endcase
   endtask
@@ -2248,7 +2451,15 @@
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     verbose = $test$plusargs("verbose");
     $display("bench: test %s, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, core_period, RING_PERIOD);
-    run_test(test_name);
+    // a run may chain tests, as in stall+clip
+    begin
+      int from = 0;
+      for (int i = 0; i <= test_name.len(); i++)
+        if (i == test_name.len() || test_name[i] == "+") begin
+          run_test(test_name.substr(from, i - 1));
+          from = i + 1;
+        end
+    end
     $display("bench: %0d cycles, %0d descriptors, %0d records, %0d ring commands, worst ring answer %0d cycles",
              cyc, total_descriptors, records_sent, ring_accesses, ring.worst_latency);
     $display("FIGURE cycles %0d", cyc);
