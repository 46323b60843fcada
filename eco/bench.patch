diff -ruN a/tb/pse_tb.sv b/tb/pse_tb.sv
--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -137,6 +137,12 @@
 
   always @(posedge core_clk) cycle <= cycle + 1;
 
+  int unsigned cfg_cycle = 0;
+  realtime     core_rise_time = 0.0;
+
+  always @(posedge cfg_clk) cfg_cycle <= cfg_cycle + 1;
+  always @(posedge core_clk) core_rise_time = $realtime;
+
   // case data
   string        test_name = "workload";
   logic [480:0] beat_mem [0:MAX_BEATS];
@@ -221,6 +227,10 @@
   int          item_limit = 0;
   int          superblocks_done = 0;
   int unsigned last_item_cycle [0:255];
+  logic [15:0] exp_count = '0;
+  bit          hold_last = 1'b0;
+  int unsigned release_cycle = 0;
+  int unsigned last_done_cycle = 0;
 
   function automatic logic next_ready();
     if (ready_mode == READY_ALWAYS) return 1'b1;
@@ -253,7 +263,14 @@
   always @(negedge core_clk) begin
     logic ready_now;
     ready_now = next_ready();
-    if (monitor_on && dec_valid === 1'b1 && ready_now) take_item();
+    if (hold_last && cycle < release_cycle && dec_valid === 1'b1 && dec_data[87] === 1'b1) ready_now = 1'b0;
+    if (monitor_on && dec_valid === 1'b1 && ready_now) begin
+      take_item();
+      if (dec_data[87] === 1'b1) begin
+        exp_count++;
+        last_done_cycle = cycle;
+      end
+    end
     dec_ready <= ready_now;
   end
 
@@ -270,13 +287,14 @@
   int         exp_dropped = 0;
 
   function automatic logic [31:0] expected_status();
-    return {16'h0, 8'(exp_dropped), 3'b000, exp_framing, exp_shape, 3'b000};
+    return {exp_count, 8'(exp_dropped), 3'b000, exp_framing, exp_shape, 3'b000};
   endfunction
 
   function automatic void clear_expected();
     exp_shape = 1'b0;
     exp_framing = 1'b0;
     exp_dropped = 0;
+    exp_count = '0;
   endfunction
 
   // candidate port
@@ -652,10 +670,10 @@
     send_segment(0);
     wait_core(600);
     if (dec_valid !== 1'b1) fail("no decision item offered for a finished superblock");
-    check_read(STATUS_ADDR, 32'h3, "status with one superblock in flight");
+    check_read(STATUS_ADDR, {exp_count, 16'h3}, "status with one superblock in flight");
     send_segment(1);
     wait_core(600);
-    check_read(STATUS_ADDR, 32'h5, "status with two superblocks in flight");
+    check_read(STATUS_ADDR, {exp_count, 16'h5}, "status with two superblocks in flight");
     send_segment(2);
     for (int i = 0; i < 200; i++) begin
       if (cand_ready !== 1'b0) begin
@@ -664,7 +682,7 @@
       end
       @(negedge core_clk);
     end
-    check_read(STATUS_ADDR, 32'h5, "status with a header held");
+    check_read(STATUS_ADDR, {exp_count, 16'h5}, "status with a header held");
     ready_mode = READY_ALWAYS;
     send_segment(3);
     drain();
@@ -673,7 +691,7 @@
     note("sticky bits and CLEAR");
     for (int k = 4; k < 8; k++) send_segment(k);
     drain();
-    if (expected_status() !== 32'h0000_0518) fail("bench: sticky expectation");
+    if (expected_status() !== 32'h0005_0518) fail("bench: sticky expectation");
     check_status("sticky bits");
     reg_write(STATUS_ADDR, 32'h0);
     check_status("sticky bits after a write to STATUS");
@@ -712,7 +730,7 @@
     for (int k = 12; k < 18; k += 3) begin
       send_segment(k);
       wait_core(50);
-      check_read(STATUS_ADDR, 32'h3, "status inside a superblock");
+      check_read(STATUS_ADDR, {exp_count, 16'h3}, "status inside a superblock");
       w = single_change(k == 12 ? 4 : 5, k == 12 ? 5 : 6);
       done[WRITE_DONE] = 1'b0;
       fork_config = k == 12 ? 5 : 6;
@@ -849,6 +867,7 @@
     int          offsets [0:7];
     int          swept;
     bit          acked;
+    logic [15:0] count_low;
     offsets = '{1, 2, 3, 4, 5, 6, 8, 12};
 
     load_config(0);
@@ -867,8 +886,10 @@
       while (!done[TRAFFIC_DONE]) begin
         case (cfg_random(4))
           0: begin
+            count_low = exp_count;
             reg_read(STATUS_ADDR, value);
-            if (value[31:16] != 0 || value[15:3] != 0 || value[2:1] == 2'b11 || (value[2:1] != 0 && !value[0]))
+            if (value[31:16] < count_low || value[31:16] > exp_count ||
+                value[15:3] != 0 || value[2:1] == 2'b11 || (value[2:1] != 0 && !value[0]))
               fail($sformatf("status 0x%h during traffic", value));
           end
           1: begin
@@ -958,6 +979,12 @@
     send_segment(10);
     drain();
     check_status();
+
+    note("count across a cfg reset");
+    if (exp_count == 0) fail("bench: no superblock counted before the cfg reset");
+    @(negedge cfg_clk);
+    cfg_reset_now(CFG_RESET_CYCLES);
+    check_status("status after a cfg reset");
   endtask
 
   task automatic test_reset_edges();
@@ -1097,7 +1124,81 @@
     check_status();
   endtask
 
+  // count trials
+  // each trial holds the last item of a superblock until a set cycle after a register access
+  // starts, and starts the access at the same phase of the two clocks, which recurs every
+  // trial_step cfg_clk cycles, so the access is served in the same cycle of every trial
+  localparam int CFG_PERIOD_PS = 4000;
+  localparam int TRIAL_OFFSETS = 32;
+  int unsigned trial_base = 0;
+  int unsigned trial_step = 0;
+
+  function automatic int unsigned common_divisor(int unsigned a, int unsigned b);
+    int unsigned rest;
+    while (b != 0) begin
+      rest = a % b;
+      a = b;
+      b = rest;
+    end
+    return a;
+  endfunction
+
+  task automatic count_trial(int k, logic we, logic [11:0] addr, int offset, output logic [31:0] value);
+    real period_ns;
+    int  period_ps;
+    int  waited;
+
+    // segment k again
+    exp_ptr = segment_field(k, 32, 16);
+    hold_last = 1'b1;
+    release_cycle = '1;
+    send_segment(k);
+    waited = 0;
+    while (exp_ptr != item_limit - 1 || dec_valid !== 1'b1) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > DRAIN_TIMEOUT) begin
+        fail("count trial: last item not offered");
+        finish_run();
+      end
+    end
+
+    // the first trial takes a phase well away from a core_clk rise
+    @(negedge cfg_clk);
+    if (trial_step == 0) begin
+      if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
+      period_ps = int'(period_ns * 1000.0);
+      trial_step = period_ps / common_divisor(period_ps, CFG_PERIOD_PS);
+      while ($realtime - core_rise_time < 0.1 || $realtime - core_rise_time > period_ns - 0.1)
+        @(negedge cfg_clk);
+      trial_base = cfg_cycle;
+    end
+    while ((cfg_cycle - trial_base) % trial_step != 0) @(negedge cfg_clk);
+
+    release_cycle = cycle + offset;
+    reg_start(we, addr, 32'h0);
+    reg_finish(value);
+    waited = 0;
+    while (exp_ptr != item_limit) begin
+      @(negedge core_clk);
+      waited++;
+      if (waited > DRAIN_TIMEOUT) begin
+        fail("count trial: last item not taken");
+        finish_run();
+      end
+    end
+    hold_last = 1'b0;
+    if (last_done_cycle != release_cycle) fail("bench: last item of a count trial taken out of its cycle");
+  endtask
+
   task automatic test_framing();
+    logic [31:0] value;
+    logic [31:0] prior;
+    int          low;
+    int          high;
+    int          middle;
+    int          same_cycle;
+
     ready_mode = READY_ALWAYS;
     load_config(0);
     for (int k = 0; k < 4; k++) send_segment(k);
@@ -1124,6 +1225,38 @@
     send_segment(13);
     drain();
     check_status();
+
+    note("count across a CLEAR served in the cycle of a completion");
+    // a read served in cycle c returns the count before c and a CLEAR served in cycle c keeps a
+    // completion of cycle c, so the first offset at which a read misses the completion is the
+    // one at which a CLEAR meets it
+    low = 0;
+    high = TRIAL_OFFSETS;
+    while (high - low > 1) begin
+      middle = (low + high) / 2;
+      prior = expected_status();
+      count_trial(13, 1'b0, STATUS_ADDR, middle, value);
+      if (value === expected_status()) begin
+        low = middle;
+      end else if (value === (prior | 32'h3)) begin
+        high = middle;
+      end else begin
+        fail($sformatf("status with the last item %0d cycles after the request: read 0x%h, expected 0x%h or 0x%h",
+                       middle, value, prior | 32'h3, expected_status()));
+        break;
+      end
+    end
+    $display("framing: STATUS read served %0d core cycles after the request", high);
+    same_cycle = 0;
+    for (int offset = high - 1; offset <= high + 1; offset++) begin
+      count_trial(13, 1'b1, CLEAR_ADDR, offset, value);
+      clear_expected();
+      if (offset >= high) exp_count = 16'd1;
+      if (offset == high && low == high - 1 && low > 0 && high < TRIAL_OFFSETS) same_cycle++;
+      check_status($sformatf("status after a CLEAR with the last item %0d cycles after the request", offset));
+    end
+    $display("framing: %0d CLEAR writes served in the cycle of a completion", same_cycle);
+    if (same_cycle == 0) fail("no CLEAR write was served in the cycle of a completion");
   endtask
 
   // case files
