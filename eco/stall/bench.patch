diff -ruN a/tb/pse_tb.sv b/tb/pse_tb.sv
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -159,9 +159,13 @@
   int errors = 0;
   bit run_done = 1'b0;
 
+  int status_reads = 0;
+  int stall_window_reads = 0;
+
   task automatic finish_run();
     int total;
     total = errors + reset_core_errors + reset_cfg_errors + stream_errors + handshake_errors;
+    $display("status reads with bit 5 changing in the window: %0d of %0d", stall_window_reads, status_reads);
     if (total == 0 && run_done) $display("BENCH PASS");
     else $display("BENCH FAIL %s: %0d errors", test_name, total);
     $finish;
@@ -274,6 +278,30 @@
     dec_ready <= ready_now;
   end
 
+  // stall reference
+  logic        exp_stall = 1'b0;
+  logic        valid_at_fall = 1'b0;
+  int unsigned last_stall_cycle = 0;
+  realtime     last_stall_time = -1.0;
+  realtime     stall_changes [$];
+
+  function automatic void set_stall(logic value);
+    if (exp_stall !== value) stall_changes.push_back($realtime);
+    exp_stall = value;
+  endfunction
+
+  // take dec_valid at the falling edge, because it changes at the rising edge that judges it
+  always @(negedge core_clk) valid_at_fall = dec_valid;
+
+  always @(posedge core_clk or negedge core_rst_n)
+    if (core_rst_n !== 1'b1) begin
+      set_stall(1'b0);
+    end else if (valid_at_fall === 1'b1 && dec_ready === 1'b0) begin
+      set_stall(1'b1);
+      last_stall_cycle = cycle;
+      last_stall_time = $realtime;
+    end
+
   always @(negedge core_clk)
     if (checks_on && ($isunknown(cand_ready) || $isunknown(dec_valid)))
       fail("cand_ready or dec_valid unknown");
@@ -287,7 +315,7 @@
   int         exp_dropped = 0;
 
   function automatic logic [31:0] expected_status();
-    return {exp_count, 8'(exp_dropped), 3'b000, exp_framing, exp_shape, 3'b000};
+    return {exp_count, 8'(exp_dropped), 2'b00, exp_stall, exp_framing, exp_shape, 3'b000};
   endfunction
 
   function automatic void clear_expected();
@@ -295,6 +323,7 @@
     exp_framing = 1'b0;
     exp_dropped = 0;
     exp_count = '0;
+    set_stall(1'b0);
   endfunction
 
   // candidate port
@@ -412,6 +441,47 @@
 
   // register port
   int unsigned ack_cycle = 0;
+  realtime     req_rise_time = 0.0;
+  realtime     ack_rise_time = 0.0;
+  logic        stall_at_ack = 1'b0;
+  logic        stall_seen = 1'b0;
+  bit          stall_either = 1'b0;
+
+  // read window
+  always @(posedge reg_req) req_rise_time = $realtime;
+
+  always @(posedge reg_ack) begin
+    ack_rise_time = $realtime;
+    stall_at_ack = exp_stall;
+  end
+
+  task automatic close_window();
+    stall_seen = stall_at_ack;
+    stall_either = 1'b0;
+    foreach (stall_changes[i])
+      if (stall_changes[i] >= req_rise_time && stall_changes[i] <= ack_rise_time) stall_either = 1'b1;
+    while (stall_changes.size() > 0 && stall_changes[0] < req_rise_time) void'(stall_changes.pop_front());
+    if (reg_we === 1'b0 && reg_addr === STATUS_ADDR) begin
+      status_reads++;
+      if (stall_either) stall_window_reads++;
+      if (ack_rise_time < req_rise_time) fail("bench: STATUS read acknowledged before its request");
+    end
+  endtask
+
+  // bit 5 must equal the stall reference over the last read's window, from the rise of reg_req
+  // to the rise of reg_ack, and may take either value when the reference changed inside it
+  function automatic bit stall_matches(logic value);
+    return stall_either ? !$isunknown(value) : value === stall_seen;
+  endfunction
+
+  function automatic logic [31:0] windowed(logic [31:0] expected);
+    expected[5] = stall_seen;
+    return expected;
+  endfunction
+
+  function automatic bit status_matches(logic [31:0] value, logic [31:0] expected);
+    return {value[31:6], value[4:0]} === {expected[31:6], expected[4:0]} && stall_matches(value[5]);
+  endfunction
 
   // both start at a falling cfg_clk edge
   task automatic reg_start(logic we, logic [11:0] addr, logic [31:0] data);
@@ -434,6 +504,7 @@
     end while (reg_ack !== 1'b1);
     data = reg_rdata;
     ack_cycle = cycle;
+    close_window();
     reg_req <= 1'b0;
     waited = 0;
     do begin
@@ -462,8 +533,11 @@
   task automatic check_read(logic [11:0] addr, logic [31:0] expected, string what);
     logic [31:0] value;
     reg_read(addr, value);
-    if (value !== expected)
+    if (addr != STATUS_ADDR && value !== expected)
       fail($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h", what, addr, value, expected));
+    if (addr == STATUS_ADDR && !status_matches(value, expected))
+      fail($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h%s", what, addr, value, windowed(expected),
+                     stall_either ? " with bit 5 either" : ""));
   endtask
 
   task automatic check_status(string what = "status");
@@ -472,6 +546,7 @@
 
   task automatic clear_status();
     reg_write(CLEAR_ADDR, 32'hFFFF_FFFF);
+    if (last_stall_time >= req_rise_time) fail("bench: decision stall while a CLEAR was served");
     clear_expected();
     check_status("status after CLEAR");
   endtask
@@ -621,7 +696,8 @@
     ready_mode = READY_ALWAYS;
     for (int k = 0; k < segment_count; k++) send_segment(k);
     drain();
-    check_status();
+    if (exp_stall) fail("bench: decision stall with dec_ready always high");
+    check_status("no decision stall with dec_ready always high");
     report_figure();
   endtask
 
@@ -629,7 +705,8 @@
     ready_mode = READY_ALWAYS;
     run_segments(0, segment_count);
     drain();
-    check_status();
+    if (exp_stall) fail("bench: decision stall with dec_ready always high");
+    check_status("no decision stall with dec_ready always high");
   endtask
 
   task automatic test_stalls();
@@ -639,7 +716,9 @@
     drain();
     stall_on = 1'b0;
     ready_mode = READY_ALWAYS;
-    check_status();
+    if (!exp_stall) fail("bench: no decision stall with dec_ready random");
+    check_status("decision stall with dec_ready random");
+    clear_status();
   endtask
 
   task automatic test_registers();
@@ -670,10 +749,11 @@
     send_segment(0);
     wait_core(600);
     if (dec_valid !== 1'b1) fail("no decision item offered for a finished superblock");
-    check_read(STATUS_ADDR, {exp_count, 16'h3}, "status with one superblock in flight");
+    if (!exp_stall) fail("bench: no decision stall with an item offered and dec_ready low");
+    check_read(STATUS_ADDR, {exp_count, 10'h0, exp_stall, 5'h3}, "status with one superblock in flight");
     send_segment(1);
     wait_core(600);
-    check_read(STATUS_ADDR, {exp_count, 16'h5}, "status with two superblocks in flight");
+    check_read(STATUS_ADDR, {exp_count, 10'h0, exp_stall, 5'h5}, "status with two superblocks in flight");
     send_segment(2);
     for (int i = 0; i < 200; i++) begin
       if (cand_ready !== 1'b0) begin
@@ -682,7 +762,7 @@
       end
       @(negedge core_clk);
     end
-    check_read(STATUS_ADDR, {exp_count, 16'h5}, "status with a header held");
+    check_read(STATUS_ADDR, {exp_count, 10'h0, exp_stall, 5'h5}, "status with a header held");
     ready_mode = READY_ALWAYS;
     send_segment(3);
     drain();
@@ -691,7 +771,7 @@
     note("sticky bits and CLEAR");
     for (int k = 4; k < 8; k++) send_segment(k);
     drain();
-    if (expected_status() !== 32'h0005_0518) fail("bench: sticky expectation");
+    if (expected_status() !== 32'h0005_0538) fail("bench: sticky expectation");
     check_status("sticky bits");
     reg_write(STATUS_ADDR, 32'h0);
     check_status("sticky bits after a write to STATUS");
@@ -730,7 +810,7 @@
     for (int k = 12; k < 18; k += 3) begin
       send_segment(k);
       wait_core(50);
-      check_read(STATUS_ADDR, {exp_count, 16'h3}, "status inside a superblock");
+      check_read(STATUS_ADDR, {exp_count, 10'h0, exp_stall, 5'h3}, "status inside a superblock");
       w = single_change(k == 12 ? 4 : 5, k == 12 ? 5 : 6);
       done[WRITE_DONE] = 1'b0;
       fork_config = k == 12 ? 5 : 6;
@@ -784,6 +864,8 @@
     join
     wait_core(300);
     if (dec_valid !== 1'b1) fail("bench: no decision item waiting before the reset");
+    if (!exp_stall) fail("bench: no decision stall before the reset");
+    check_read(STATUS_ADDR, expected_status() | 32'h5, "status with two superblocks held");
     core_reset();
     check_status("status after a core reset");
     for (int s = 0; s < 4; s++) check_read(MASK_BASE + 12'(s), 32'h3FF, "mask after a core reset");
@@ -888,8 +970,9 @@
           0: begin
             count_low = exp_count;
             reg_read(STATUS_ADDR, value);
-            if (value[31:16] < count_low || value[31:16] > exp_count ||
-                value[15:3] != 0 || value[2:1] == 2'b11 || (value[2:1] != 0 && !value[0]))
+            if (value[31:16] < count_low || value[31:16] > exp_count || value[15:6] != 0 ||
+                !stall_matches(value[5]) || value[4:3] != 0 || value[2:1] == 2'b11 ||
+                (value[2:1] != 0 && !value[0]))
               fail($sformatf("status 0x%h during traffic", value));
           end
           1: begin
@@ -980,8 +1063,9 @@
     drain();
     check_status();
 
-    note("count across a cfg reset");
+    note("count and decision stall across a cfg reset");
     if (exp_count == 0) fail("bench: no superblock counted before the cfg reset");
+    if (!exp_stall) fail("bench: no decision stall before the cfg reset");
     @(negedge cfg_clk);
     cfg_reset_now(CFG_RESET_CYCLES);
     check_status("status after a cfg reset");
@@ -1198,6 +1282,9 @@
     int          high;
     int          middle;
     int          same_cycle;
+    int          stall_kept;
+    int          stall_cleared;
+    int unsigned served;
 
     ready_mode = READY_ALWAYS;
     load_config(0);
@@ -1236,27 +1323,44 @@
       middle = (low + high) / 2;
       prior = expected_status();
       count_trial(13, 1'b0, STATUS_ADDR, middle, value);
-      if (value === expected_status()) begin
+      if (status_matches(value, expected_status())) begin
         low = middle;
-      end else if (value === (prior | 32'h3)) begin
+      end else if (status_matches(value, prior | 32'h3)) begin
         high = middle;
       end else begin
         fail($sformatf("status with the last item %0d cycles after the request: read 0x%h, expected 0x%h or 0x%h",
-                       middle, value, prior | 32'h3, expected_status()));
+                       middle, value, windowed(prior | 32'h3), windowed(expected_status())));
         break;
       end
     end
     $display("framing: STATUS read served %0d core cycles after the request", high);
+
+    note("decision stall across a CLEAR served in the cycle of the last stall");
+    // the held item stalls the port up to the cycle before its release, so the last stall meets
+    // the CLEAR at one offset more than the completion does
     same_cycle = 0;
+    stall_kept = 0;
+    stall_cleared = 0;
     for (int offset = high - 1; offset <= high + 1; offset++) begin
       count_trial(13, 1'b1, CLEAR_ADDR, offset, value);
+      if (last_stall_cycle != release_cycle - 1) fail("bench: last stall of a count trial out of its cycle");
+      served = release_cycle - offset + high;
       clear_expected();
       if (offset >= high) exp_count = 16'd1;
-      if (offset == high && low == high - 1 && low > 0 && high < TRIAL_OFFSETS) same_cycle++;
+      if (last_stall_cycle >= served) set_stall(1'b1);
+      if (low == high - 1 && low > 0 && high < TRIAL_OFFSETS) begin
+        if (offset == high) same_cycle++;
+        if (last_stall_cycle == served) stall_kept++;
+        if (last_stall_cycle == served - 1) stall_cleared++;
+      end
       check_status($sformatf("status after a CLEAR with the last item %0d cycles after the request", offset));
     end
     $display("framing: %0d CLEAR writes served in the cycle of a completion", same_cycle);
+    $display("framing: %0d CLEAR writes served in the cycle of the last stall, %0d in the cycle after it",
+             stall_kept, stall_cleared);
     if (same_cycle == 0) fail("no CLEAR write was served in the cycle of a completion");
+    if (stall_kept == 0) fail("no CLEAR write was served in the cycle of a decision stall");
+    if (stall_cleared == 0) fail("no CLEAR write was served in the cycle after a decision stall");
   endtask
 
   // case files
