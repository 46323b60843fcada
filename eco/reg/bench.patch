--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -1363,10 +1363,299 @@
     if (stall_cleared == 0) fail("no CLEAR write was served in the cycle after a decision stall");
   endtask
 
+  // register requests across a core reset
+  typedef enum int {RELEASE_AT_ACK, RELEASE_IN_RESET, RELEASE_AFTER_RESET} release_mode_t;
+  typedef enum int {NOT_ACKNOWLEDGED, TOO_CLOSE, HELD, RELEASED} request_state_t;
+  localparam int SWEEP_CYCLES = 40;
+  localparam int SWEEP_MODES = 4;
+  localparam int SWEEP_CHECKS = 4;
+  localparam int CHECK_ACK_IN_RESET = 0;
+  localparam int CHECK_READ_DATA = 1;
+  localparam int CHECK_WRITE_DATA = 2;
+  localparam int CHECK_VALUE_AFTER = 3;
+  localparam logic [11:0] SWEEP_ADDR = MASK_BASE + 12'd1;
+  localparam logic [31:0] SWEEP_OLD = 32'h0CC;
+  localparam logic [31:0] SWEEP_NEW = 32'h10C;
+  localparam logic [31:0] MASK_RESET = 32'h3FF;
+
+  bit          trial_on = 1'b0;
+  bit          trial_reset_over = 1'b0;
+  realtime     trial_fall_time = -1.0;
+  realtime     trial_edge_time = -1.0;
+  int unsigned trial_fall_cycle = 0;
+  realtime     trial_ack_time = -1.0;
+  realtime     inside_ack_time = -1.0;
+  int          core_edges_out = 0;
+  int          sweep_trials = 0;
+  bit          trial_failed = 1'b0;
+  int          failed_trials = 0;
+  int          sweep_failures [0:SWEEP_CHECKS-1];
+  int          state_count [0:3];
+  int          state_total [0:3];
+
+  function automatic longint to_ps(realtime value);
+    return longint'(value * 1000.0);
+  endfunction
+
+  function automatic string state_name(request_state_t state);
+    case (state)
+      NOT_ACKNOWLEDGED: return "not acknowledged";
+      TOO_CLOSE: return "too close to tell";
+      HELD: return "acknowledged and still requested";
+      default: return "acknowledged and released";
+    endcase
+  endfunction
+
+  function automatic string access_name(logic we);
+    return we ? "write" : "read";
+  endfunction
+
+  function automatic string mode_name(release_mode_t mode, int delay);
+    case (mode)
+      RELEASE_AT_ACK: return "released at the acknowledge";
+      RELEASE_IN_RESET: return $sformatf("released %0d cycles into the reset", delay);
+      default: return "released after the reset";
+    endcase
+  endfunction
+
+  always @(posedge core_clk or negedge core_rst_n)
+    if (core_rst_n !== 1'b1) core_edges_out <= 0;
+    else if (core_edges_out < 8) core_edges_out <= core_edges_out + 1;
+
+  // an acknowledge less than a cfg_clk period after the fall rose at the first edge and may still come
+  // from before the reset. The block leaves the reset at the fourth core_clk edge after the rise at the
+  // earliest, so one up to the third edge still comes from inside it.
+  always @(posedge reg_ack)
+    if (trial_on) begin
+      if (trial_ack_time < 0.0) trial_ack_time = $realtime;
+      if (trial_fall_time >= 0.0 && inside_ack_time < 0.0 &&
+          to_ps($realtime) - to_ps(trial_fall_time) >= longint'(CFG_PERIOD_PS) &&
+          (core_rst_n !== 1'b1 || core_edges_out <= 3))
+        inside_ack_time = $realtime;
+    end
+
+  always @(posedge cfg_clk)
+    if (trial_on && trial_fall_time >= 0.0 && trial_edge_time < 0.0 && $realtime > trial_fall_time)
+      trial_edge_time = $realtime;
+
+  function automatic bit release_due(release_mode_t mode, int delay);
+    if (mode == RELEASE_AT_ACK) return 1'b1;
+    if (mode == RELEASE_IN_RESET) return trial_fall_time >= 0.0 && cycle - trial_fall_cycle >= delay;
+    return trial_reset_over;
+  endfunction
+
+  // starts at a falling cfg_clk edge
+  task automatic sweep_request(release_mode_t mode, int delay, output logic [31:0] given,
+                               output realtime release_time);
+    int waited;
+    bit seen;
+    seen = 1'b0;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      if (reg_ack === 1'b1 && !seen) begin
+        seen = 1'b1;
+        given = reg_rdata;
+      end
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail($sformatf("register access at 0x%h across a core reset not completed: reg_ack %b", reg_addr,
+                       reg_ack));
+        finish_run();
+      end
+    end while (reg_ack !== 1'b1 || !release_due(mode, delay));
+    reg_req <= 1'b0;
+    release_time = $realtime;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+      if (waited > REG_TIMEOUT) begin
+        fail("reg_ack stays high after a request released across a core reset");
+        finish_run();
+      end
+    end while (reg_ack !== 1'b0);
+  endtask
+
+  task automatic sweep_fail(int check, string message);
+    sweep_failures[check]++;
+    trial_failed = 1'b1;
+    // report the first two failures of each check and count the rest, so the error limit does not end
+    // the sweep early
+    if (sweep_failures[check] <= 2) fail(message);
+  endtask
+
+  // the request is classed by what the bench saw at the fall of core_rst_n, with reg_req as it stood
+  // just before the first cfg_clk edge after the fall
+  function automatic request_state_t state_at_fall(realtime release_time);
+    longint fall;
+    longint edge_after;
+    fall = to_ps(trial_fall_time);
+    edge_after = to_ps(trial_edge_time);
+    if (trial_edge_time < 0.0) return TOO_CLOSE;
+    if (to_ps(release_time) < edge_after) return RELEASED;
+    if (to_ps(release_time) == edge_after) return TOO_CLOSE;
+    if (to_ps(trial_ack_time) < fall) return HELD;
+    if (to_ps(trial_ack_time) - fall < longint'(CFG_PERIOD_PS)) return TOO_CLOSE;
+    return NOT_ACKNOWLEDGED;
+  endfunction
+
+  task automatic sweep_trial(logic we, logic [11:0] addr, logic [31:0] data, release_mode_t mode, int delay,
+                             int offset, logic [31:0] old_value, logic [31:0] reset_value,
+                             output request_state_t state);
+    logic [31:0] given;
+    logic [31:0] value;
+    logic [31:0] expected;
+    realtime     release_time;
+    string       what;
+
+    trial_fall_time = -1.0;
+    trial_edge_time = -1.0;
+    trial_ack_time = -1.0;
+    inside_ack_time = -1.0;
+    trial_reset_over = 1'b0;
+    trial_failed = 1'b0;
+    given = 'x;
+    @(negedge cfg_clk);
+    trial_on = 1'b1;
+    reg_start(we, addr, data);
+    fork
+      sweep_request(mode, delay, given, release_time);
+      begin
+        repeat (offset) @(negedge core_clk);
+        trial_fall_time = $realtime;
+        trial_fall_cycle = cycle;
+        core_reset_assert();
+        wait_core(CORE_RESET_CYCLES - 4);
+        core_reset_release();
+        core_reset_settle();
+        trial_reset_over = 1'b1;
+      end
+    join
+    trial_on = 1'b0;
+    state = state_at_fall(release_time);
+    sweep_trials++;
+    what = $sformatf("%s 0x%h %s, core reset %0d cycles after the request (%s)", access_name(we), addr,
+                     mode_name(mode, delay), offset, state_name(state));
+
+    // acknowledge inside the reset
+    if (inside_ack_time >= 0.0)
+      sweep_fail(CHECK_ACK_IN_RESET, $sformatf("%s: reg_ack rose %0.3f ns after the fall, inside the reset",
+                                               what, inside_ack_time - trial_fall_time));
+
+    // data of the handshake
+    if (!we) begin
+      if (state == NOT_ACKNOWLEDGED && given !== reset_value)
+        sweep_fail(CHECK_READ_DATA, $sformatf("%s: read 0x%h, expected the value after the reset 0x%h", what,
+                                              given, reset_value));
+      if ((state == HELD || state == RELEASED) && given !== old_value)
+        sweep_fail(CHECK_READ_DATA, $sformatf("%s: read 0x%h, expected the value before the reset 0x%h", what,
+                                              given, old_value));
+      if (state == TOO_CLOSE && given !== old_value && given !== reset_value)
+        sweep_fail(CHECK_READ_DATA, $sformatf("%s: read 0x%h, expected 0x%h or 0x%h", what, given, old_value,
+                                              reset_value));
+    end else begin
+      if ((state == HELD || state == RELEASED) && given !== old_value)
+        sweep_fail(CHECK_WRITE_DATA, $sformatf("%s: reg_rdata 0x%h, expected the value before the write 0x%h",
+                                               what, given, old_value));
+      if ((state == NOT_ACKNOWLEDGED || state == TOO_CLOSE) && given !== old_value && given !== reset_value)
+        sweep_fail(CHECK_WRITE_DATA, $sformatf("%s: reg_rdata 0x%h, expected 0x%h or 0x%h", what, given,
+                                               old_value, reset_value));
+    end
+
+    // register after the reset
+    // a write acknowledged at the first cfg_clk edge after the fall may count as done before the
+    // reset, so it may be lost to the reset or carried out again, and both values pass
+    reg_read(addr, value);
+    expected = reset_value;
+    if (we && (state == NOT_ACKNOWLEDGED || state == HELD)) expected = data;
+    if (we && state == TOO_CLOSE && value === data) expected = data;
+    if (value !== expected)
+      sweep_fail(CHECK_VALUE_AFTER, $sformatf("%s: 0x%h reads 0x%h afterwards, expected 0x%h", what, addr, value,
+                                              expected));
+    if (addr >= MASK_BASE && addr < MASK_BASE + 12'd4) shadow[RATE_WORDS + int'(addr) - int'(MASK_BASE)] = value;
+    if (trial_failed) failed_trials++;
+  endtask
+
+  task automatic sweep_report(string what, bit released_expected);
+    $display("reg_core_reset: %s: %0d not acknowledged, %0d too close to tell, %0d held, %0d released, %0d failed",
+             what, state_count[NOT_ACKNOWLEDGED], state_count[TOO_CLOSE], state_count[HELD], state_count[RELEASED],
+             failed_trials);
+    if (state_count[NOT_ACKNOWLEDGED] == 0) fail($sformatf("bench: %s: no request caught unacknowledged", what));
+    if (released_expected && state_count[RELEASED] == 0)
+      fail($sformatf("bench: %s: no request released before the reset", what));
+    if (!released_expected && state_count[HELD] == 0)
+      fail($sformatf("bench: %s: no request held across the reset", what));
+    for (int s = 0; s < 4; s++) begin
+      state_total[s] += state_count[s];
+      state_count[s] = 0;
+    end
+    failed_trials = 0;
+  endtask
+
+  task automatic test_reg_core_reset();
+    release_mode_t  modes [0:SWEEP_MODES-1];
+    int             delays [0:SWEEP_MODES-1];
+    string          names [0:SWEEP_CHECKS-1];
+    request_state_t state;
+    logic [31:0]    status_before;
+    int             last;
+    modes = '{RELEASE_AT_ACK, RELEASE_IN_RESET, RELEASE_IN_RESET, RELEASE_AFTER_RESET};
+    delays = '{0, 6, 20, 0};
+    names = '{"reg_ack rose inside the reset", "wrong read data", "wrong reg_rdata of a write",
+              "wrong register value after the reset"};
+    for (int c = 0; c < SWEEP_CHECKS; c++) sweep_failures[c] = 0;
+    for (int s = 0; s < 4; s++) begin
+      state_count[s] = 0;
+      state_total[s] = 0;
+    end
+
+    ready_mode = READY_ALWAYS;
+    load_config(0);
+
+    note("MASK 1 read and write with a core reset swept over the handshake");
+    for (int we = 0; we < 2; we++)
+      for (int m = 0; m < SWEEP_MODES; m++) begin
+        for (int offset = 0; offset <= SWEEP_CYCLES; offset++) begin
+          reg_write(SWEEP_ADDR, SWEEP_OLD);
+          sweep_trial(we == 1, SWEEP_ADDR, we == 1 ? SWEEP_NEW : 32'h0, modes[m], delays[m], offset, SWEEP_OLD,
+                      MASK_RESET, state);
+          state_count[state]++;
+        end
+        sweep_report($sformatf("%s 0x%h %s", access_name(we == 1), SWEEP_ADDR, mode_name(modes[m], delays[m])),
+                     modes[m] == RELEASE_AT_ACK);
+      end
+
+    note("STATUS read after a superblock with a core reset swept over the handshake");
+    last = segment_count - 1;
+    load_config(segment_config(last));
+    for (int offset = 0; offset <= SWEEP_CYCLES; offset++) begin
+      exp_ptr = segment_field(last, 32, 16);
+      send_segment(last);
+      drain();
+      status_before = expected_status();
+      if (status_before[31:16] == 16'h0) fail("bench: no completed superblock before the reset");
+      check_status("status before the reset");
+      sweep_trial(1'b0, STATUS_ADDR, 32'h0, RELEASE_AT_ACK, 0, offset, status_before, 32'h0, state);
+      state_count[state]++;
+    end
+    sweep_report("read STATUS released at the acknowledge", 1'b1);
+
+    check_table("table and masks after the core resets");
+
+    $display("reg_core_reset: %0d trials, %0d not acknowledged, %0d too close to tell, %0d held, %0d released",
+             sweep_trials, state_total[NOT_ACKNOWLEDGED], state_total[TOO_CLOSE], state_total[HELD],
+             state_total[RELEASED]);
+    for (int c = 0; c < SWEEP_CHECKS; c++)
+      if (sweep_failures[c] > 0)
+        fail($sformatf("reg_core_reset: %s in %0d of %0d trials", names[c], sweep_failures[c], sweep_trials));
+  endtask
+
   // case files
   task automatic load_case();
     string folder;
-    folder = {"tests/cases/", test_name};
+    // the reset sweep borrows the workload superblocks for its STATUS reads
+    folder = {"tests/cases/", test_name == "reg_core_reset" ? "workload" : test_name};
     count_mem[4] = '0;
     $readmemh({folder, "/counts.hex"}, count_mem);
     if (count_mem[4] !== WORD_SENTINEL) begin
@@ -1427,10 +1716,14 @@
       "trees", "saturation", "masks", "review": test_segments();
       "stalls": test_stalls();
       "registers": test_registers();
-      "core_reset": test_core_reset();
+      "core_reset": begin
+        test_core_reset();
+        test_reg_core_reset();
+      end
       "cfg_reset": test_cfg_reset();
       "reset_edges": test_reset_edges();
       "framing": test_framing();
+      "reg_core_reset": test_reg_core_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (exp_ptr != item_count) fail($sformatf("bench: %0d of %0d expected items checked", exp_ptr, item_count));
