--- a/tb/pse_tb.sv
+++ b/tb/pse_tb.sv
@@ -1651,11 +1651,592 @@
         fail($sformatf("reg_core_reset: %s in %0d of %0d trials", names[c], sweep_failures[c], sweep_trials));
   endtask
 
+  // reference decisions
+  // the case holds items for its own configuration only, so the bench forms the items of a superblock
+  // under a changed word itself, after checking its rules against every superblock of the case
+  localparam int NODES = 85;
+  localparam int RECORDS = 849;
+  localparam longint SUM_LIMIT = 64'h0000_0000_FFFF_FFFF;
+
+  logic [31:0]  model_words [0:CONFIG_WORDS-1];
+  int           model_partition [0:NODES-1];
+  logic [159:0] model_items [$];
+
+  function automatic int node_size(int n);
+    if (n < 64) return 3;
+    if (n < 80) return 2;
+    if (n < 84) return 1;
+    return 0;
+  endfunction
+
+  function automatic int node_child(int n, int j);
+    if (n < 80) return 4 * (n - 64) + j;
+    if (n < 84) return 64 + 4 * (n - 80) + j;
+    return 80 + j;
+  endfunction
+
+  function automatic int node_record(int n, int t);
+    return n < 64 ? 9 * n + t : 576 + 13 * (n - 64) + t;
+  endfunction
+
+  function automatic logic [119:0] record_slot(int first, int i);
+    logic [480:0] beat;
+    beat = beat_mem[first + 1 + i / 4];
+    return beat[120 * (i % 4) +: 120];
+  endfunction
+
+  function automatic longint symbol_cost(int s, int ctx, int p, longint lambda);
+    return (longint'(model_words[40 * s + 10 * ctx + p][11:0]) * lambda + 256) >> 9;
+  endfunction
+
+  function automatic void push_leaf(int first, int n, int t);
+    logic [119:0] slot;
+    int           i;
+    i = node_record(n, t);
+    slot = record_slot(first, i);
+    model_items.push_back({72'h0, 3'b001, 4'h0, 7'(n), 10'(i), slot[119:56]});
+  endfunction
+
+  function automatic void model_decide(int k);
+    int           first;
+    logic [479:0] header;
+    longint       lambda;
+    int           ctx [0:NODES-1];
+    longint       cost [0:RECORDS-1];
+    longint       best [0:NODES-1];
+    longint       sums [0:9];
+    longint       b [0:3];
+    longint       n [0:3];
+    int           kids [0:3];
+    int           count;
+    int           s;
+    int           base;
+    int           choice;
+    bit           allowed;
+    logic [9:0]   mask;
+    logic [119:0] slot;
+    int           stack [$];
+    int           node;
+    int           p;
+
+    first = segment_field(k, 0, 16);
+    header = beat_mem[first][479:0];
+    lambda = longint'(header[15:0]);
+    for (int i = 0; i < NODES; i++) ctx[i] = int'(header[16 + 2 * i +: 2]);
+    for (int i = 0; i < RECORDS; i++) begin
+      slot = record_slot(first, i);
+      cost[i] = longint'(slot[37:10]) + ((longint'(slot[55:38]) * lambda + 256) >> 9);
+    end
+
+    // bottom-up merge
+    for (int m = 0; m < NODES; m++) begin
+      s = node_size(m);
+      base = node_record(m, 0);
+      sums[0] = cost[base] + symbol_cost(s, ctx[m], 0, lambda);
+      sums[1] = cost[base + 1] + cost[base + 2] + symbol_cost(s, ctx[m], 1, lambda);
+      sums[2] = cost[base + 3] + cost[base + 4] + symbol_cost(s, ctx[m], 2, lambda);
+      if (m < 64) begin
+        count = 4;
+        sums[3] = cost[base + 5] + cost[base + 6] + cost[base + 7] + cost[base + 8] +
+                  symbol_cost(s, ctx[m], 3, lambda);
+      end else begin
+        count = 10;
+        for (int j = 0; j < 4; j++) begin
+          kids[j] = node_child(m, j);
+          b[j] = best[kids[j]];
+          n[j] = symbol_cost(s + 1, ctx[kids[j]], 0, lambda);
+        end
+        sums[3] = b[0] + b[1] + b[2] + b[3] + symbol_cost(s, ctx[m], 3, lambda);
+        sums[4] = (b[0] - n[0]) + (b[1] - n[1]) + cost[base + 2] + symbol_cost(s, ctx[m], 4, lambda);
+        sums[5] = cost[base + 1] + (b[2] - n[2]) + (b[3] - n[3]) + symbol_cost(s, ctx[m], 5, lambda);
+        sums[6] = (b[0] - n[0]) + (b[2] - n[2]) + cost[base + 4] + symbol_cost(s, ctx[m], 6, lambda);
+        sums[7] = cost[base + 3] + (b[1] - n[1]) + (b[3] - n[3]) + symbol_cost(s, ctx[m], 7, lambda);
+        sums[8] = cost[base + 5] + cost[base + 6] + cost[base + 7] + cost[base + 8] +
+                  symbol_cost(s, ctx[m], 8, lambda);
+        sums[9] = cost[base + 9] + cost[base + 10] + cost[base + 11] + cost[base + 12] +
+                  symbol_cost(s, ctx[m], 9, lambda);
+      end
+      mask = model_words[RATE_WORDS + s][9:0];
+      choice = -1;
+      for (int q = 0; q < count; q++) begin
+        if (sums[q] < 0) sums[q] = 0;
+        if (sums[q] > SUM_LIMIT) sums[q] = SUM_LIMIT;
+        case (q)
+          4: allowed = model_partition[kids[0]] == 0 && model_partition[kids[1]] == 0;
+          5: allowed = model_partition[kids[2]] == 0 && model_partition[kids[3]] == 0;
+          6: allowed = model_partition[kids[0]] == 0 && model_partition[kids[2]] == 0;
+          7: allowed = model_partition[kids[1]] == 0 && model_partition[kids[3]] == 0;
+          default: allowed = 1'b1;
+        endcase
+        if (mask[q] && allowed && (choice < 0 || sums[q] < sums[choice])) choice = q;
+      end
+      if (choice < 0) choice = 0;
+      model_partition[m] = choice;
+      best[m] = sums[choice];
+    end
+
+    // depth-first walk from node 84
+    model_items.delete();
+    stack.push_back(84);
+    while (stack.size() > 0) begin
+      node = stack.pop_back();
+      p = model_partition[node];
+      model_items.push_back({72'h0, 3'b000, 4'(p), 7'(node), 74'h0});
+      if (node >= 64 && p == 3) begin
+        for (int j = 3; j >= 0; j--) stack.push_back(node_child(node, j));
+      end else if (node < 64 && p == 3) begin
+        for (int t = 5; t <= 8; t++) push_leaf(first, node, t);
+      end else begin
+        case (p)
+          0: push_leaf(first, node, 0);
+          1: begin
+            push_leaf(first, node, 1);
+            push_leaf(first, node, 2);
+          end
+          2: begin
+            push_leaf(first, node, 3);
+            push_leaf(first, node, 4);
+          end
+          4: begin
+            push_leaf(first, node_child(node, 0), 0);
+            push_leaf(first, node_child(node, 1), 0);
+            push_leaf(first, node, 2);
+          end
+          5: begin
+            push_leaf(first, node, 1);
+            push_leaf(first, node_child(node, 2), 0);
+            push_leaf(first, node_child(node, 3), 0);
+          end
+          6: begin
+            push_leaf(first, node_child(node, 0), 0);
+            push_leaf(first, node_child(node, 2), 0);
+            push_leaf(first, node, 4);
+          end
+          7: begin
+            push_leaf(first, node, 3);
+            push_leaf(first, node_child(node, 1), 0);
+            push_leaf(first, node_child(node, 3), 0);
+          end
+          8: for (int t = 5; t <= 8; t++) push_leaf(first, node, t);
+          default: for (int t = 9; t <= 12; t++) push_leaf(first, node, t);
+        endcase
+      end
+    end
+    model_items[0][86] = 1'b1;
+    model_items[model_items.size() - 1][87] = 1'b1;
+  endfunction
+
+  function automatic void model_config(int c);
+    for (int w = 0; w < CONFIG_WORDS; w++) model_words[w] = config_word(c, w);
+  endfunction
+
+  function automatic bit model_matches_case(int k);
+    int first_item;
+    first_item = segment_field(k, 32, 16);
+    if (model_items.size() != segment_field(k, 48, 16)) return 1'b0;
+    foreach (model_items[i])
+      if (model_items[i] !== item_mem[first_item + i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // header admission behind a RATE or MASK write
+  typedef enum int {RAISED_IN_CORE_RESET, RAISED_AFTER_CORE_RESET, RAISED_AFTER_CFG_RESET} raise_place_t;
+  localparam int WAIT_FIRST = 13;
+  localparam int WAIT_LAST = 100;
+  localparam int WAIT_RESET_CYCLES = 36;
+  localparam int WAIT_LATEST_RAISE = WAIT_RESET_CYCLES - 5;
+  localparam int WAIT_RELEASE_CYCLES = 8;
+  localparam int WAIT_ACK_LIMIT = 500;
+  localparam int WAIT_ITEM_LIMIT = 2000;
+  localparam int WAIT_CHECKS = 5;
+  localparam int WAIT_OLD_VALUE = 0;
+  localparam int WAIT_WRONG_ITEMS = 1;
+  localparam int WAIT_NOT_TAKEN = 2;
+  localparam int WAIT_READ_BACK = 3;
+  localparam int WAIT_NOT_ACKNOWLEDGED = 4;
+  // trees segment 25 takes VERT_4 at node 84 in a near tie with SPLIT, and segment 0 is a plain superblock
+  // that holds the first write of the cfg reset trials
+  localparam int WAIT_SEGMENT = 25;
+  localparam int WAIT_LEAD = 0;
+  localparam int WAIT_KINDS = 2;
+  localparam int WAIT_WORDS [0:WAIT_KINDS-1] = '{RATE_WORDS, 39};
+  localparam logic [31:0] WAIT_VALUES [0:WAIT_KINDS-1] = '{32'h008, 32'hFFF};
+  localparam logic [31:0] LEAD_MASK_VALUE = 32'h3FF;
+
+  int           wait_period_ps = 941;
+  int           wait_high_ps = 470;
+  bit           capture_on = 1'b0;
+  logic [159:0] captured [$];
+  int           captured_last = 0;
+  realtime      header_time = -1.0;
+  logic [159:0] wait_old [0:WAIT_KINDS-1][$];
+  logic [159:0] wait_new [0:WAIT_KINDS-1][$];
+  int           wait_trials = 0;
+  int           wait_failures [0:WAIT_CHECKS-1];
+  bit           wait_failed = 1'b0;
+  int           wait_failed_trials = 0;
+
+  // trial state
+  realtime      write_rise_time = -1.0;
+  bit           write_raised = 1'b0;
+  bit           write_in_reset = 1'b0;
+  bit           lead_sent = 1'b0;
+  bit           core_free = 1'b0;
+  int unsigned  wait_fall_cycle = 0;
+  int           raise_offset = 0;
+
+  always @(posedge core_clk)
+    if (capture_on && dec_valid === 1'b1 && dec_ready === 1'b1) begin
+      captured.push_back(dec_data);
+      if (dec_data[87] === 1'b1) captured_last++;
+    end
+
+  // values before the edge, as the engine sees them
+  always @(posedge core_clk)
+    if (cand_valid === 1'b1 && cand_ready === 1'b1 && cand_header === 1'b1) header_time = $realtime;
+
+  function automatic string place_name(raise_place_t place);
+    case (place)
+      RAISED_IN_CORE_RESET: return "raised in the core reset";
+      RAISED_AFTER_CORE_RESET: return "raised in the first cfg_clk cycle after a core reset";
+      default: return "raised in the first cfg_clk cycle after a cfg reset";
+    endcase
+  endfunction
+
+  function automatic string kind_name(int kind);
+    return $sformatf("%s write 0x%0h to 0x%h", kind == 0 ? "MASK" : "RATE", WAIT_VALUES[kind],
+                     word_address(WAIT_WORDS[kind]));
+  endfunction
+
+  // core_clk rising edges after from, up to and including the edge at until_ps
+  function automatic int edges_after(realtime from, longint until_ps);
+    longint span;
+    span = until_ps - to_ps(from);
+    if (span <= 0) return 0;
+    return int'((span + longint'(wait_period_ps) - 1) / longint'(wait_period_ps));
+  endfunction
+
+  function automatic bit same_items(logic [159:0] one [$], logic [159:0] other [$]);
+    if (one.size() != other.size()) return 1'b0;
+    foreach (one[i])
+      if (one[i] !== other[i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  function automatic bit captured_equal(int from, logic [159:0] expected [$]);
+    if (captured.size() - from != expected.size()) return 1'b0;
+    foreach (expected[i])
+      if (captured[from + i] !== expected[i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic wait_fail(int check, string message);
+    wait_failures[check]++;
+    wait_failed = 1'b1;
+    if (wait_failures[check] <= 2) fail(message);
+  endtask
+
+  task automatic wait_summary();
+    string names [0:WAIT_CHECKS-1];
+    names = '{"header merged with the old value", "wrong decision items", "header not taken when offered",
+              "wrong value read back", "write not acknowledged"};
+    for (int c = 0; c < WAIT_CHECKS; c++)
+      if (wait_failures[c] > 0)
+        fail($sformatf("write_wait: %s in %0d of %0d trials", names[c], wait_failures[c], wait_trials));
+  endtask
+
+  function automatic bit captured_lead(int k);
+    int first_item;
+    first_item = segment_field(k, 32, 16);
+    if (captured.size() < segment_field(k, 48, 16)) return 1'b0;
+    for (int i = 0; i < segment_field(k, 48, 16); i++)
+      if (captured[i] !== item_mem[first_item + i]) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // starts at a falling cfg_clk edge; a port that hangs ends the run
+  task automatic wait_ack(logic level, string what);
+    int waited;
+    waited = 0;
+    do begin
+      @(negedge cfg_clk);
+      waited++;
+      if (waited > WAIT_ACK_LIMIT) begin
+        wait_trials++;
+        wait_fail(WAIT_NOT_ACKNOWLEDGED, $sformatf("write_wait: %s: reg_ack not %s within %0d cfg_clk cycles", what,
+                                                   level ? "raised" : "lowered", WAIT_ACK_LIMIT));
+        wait_summary();
+        finish_run();
+      end
+    end while (reg_ack !== level);
+  endtask
+
+  task automatic raise_write(int kind);
+    reg_start(1'b1, word_address(WAIT_WORDS[kind]), WAIT_VALUES[kind]);
+    write_rise_time = $realtime;
+    write_in_reset = core_rst_n !== 1'b1;
+    write_raised = 1'b1;
+    wait_ack(1'b1, kind_name(kind));
+    reg_req <= 1'b0;
+    wait_ack(1'b0, kind_name(kind));
+  endtask
+
+  // the header goes at the first edge that is target edges or more after the write rose, with the engine
+  // six edges out of reset and the superblock ahead sent
+  task automatic offer_header(int target, output int offered, output bit taken);
+    longint offered_ps;
+    while (!write_raised) @(negedge core_clk);
+    forever begin
+      @(negedge core_clk);
+      if (core_free && cycle - rise_cycle >= 5 && lead_sent &&
+          edges_after(write_rise_time, to_ps($realtime) + longint'(wait_period_ps + wait_high_ps)) >= target)
+        break;
+    end
+    offered_ps = to_ps($realtime) + longint'(wait_period_ps + wait_high_ps);
+    offered = edges_after(write_rise_time, offered_ps);
+    send_segment(WAIT_SEGMENT);
+    taken = to_ps(header_time) == offered_ps;
+  endtask
+
+  task automatic wait_trial(raise_place_t place, int kind, int target, output int offered);
+    logic [31:0] value;
+    int          measured;
+    int          word;
+    int          waited;
+    int          from;
+    int          superblocks;
+    int unsigned lead_start;
+    int          planned;
+    int          earliest;
+    bit          taken;
+    string       what;
+
+    word = WAIT_WORDS[kind];
+    write_raised = 1'b0;
+    captured.delete();
+    captured_last = 0;
+    capture_on = 1'b1;
+
+    if (place == RAISED_AFTER_CFG_RESET) begin
+      // the first write is raised so that the header follows the last record beat of the superblock ahead
+      // by 4 to 33 cycles, inside its merge
+      lead_sent = 1'b0;
+      core_free = 1'b1;
+      from = segment_field(WAIT_LEAD, 48, 16);
+      superblocks = 2;
+      lead_start = cycle;
+      planned = 218 + cfg_random(30) - target - (10 * CFG_PERIOD_PS + wait_period_ps - 1) / wait_period_ps;
+      fork
+        begin
+          send_segment(WAIT_LEAD);
+          lead_sent = 1'b1;
+        end
+        begin
+          do @(negedge cfg_clk); while (int'(cycle - lead_start) < planned);
+          reg_start(1'b1, MASK_BASE + 12'd1, LEAD_MASK_VALUE);
+          wait_cfg(5);
+          cfg_reset_now(5);
+          raise_write(kind);
+        end
+        offer_header(target, offered, taken);
+      join
+    end else begin
+      lead_sent = 1'b1;
+      core_free = 1'b0;
+      from = 0;
+      superblocks = 1;
+
+      // STATUS read acknowledged and still requested when the core reset comes
+      @(negedge cfg_clk);
+      reg_start(1'b0, STATUS_ADDR, 32'h0);
+      wait_ack(1'b1, "STATUS read");
+      @(negedge core_clk);
+      wait_fall_cycle = cycle;
+      fork
+        begin
+          core_reset_assert();
+          wait_core(WAIT_RESET_CYCLES - 4);
+          core_reset_release();
+          core_free = 1'b1;
+          core_reset_settle();
+        end
+        begin
+          while (cycle - wait_fall_cycle < WAIT_RELEASE_CYCLES) @(negedge cfg_clk);
+          reg_req <= 1'b0;
+          wait_ack(1'b0, "STATUS read released in the core reset");
+          // inside the reset the write rises early enough for the header to follow the engine out of reset
+          // at the planned distance
+          if (place == RAISED_IN_CORE_RESET) begin
+            earliest = WAIT_RESET_CYCLES + 7 - target;
+            if (earliest < WAIT_LATEST_RAISE)
+              earliest += cfg_random(WAIT_LATEST_RAISE - earliest + 1);
+            while (int'(cycle - wait_fall_cycle) < earliest) @(negedge cfg_clk);
+          end else begin
+            while (core_rst_n !== 1'b1) @(negedge cfg_clk);
+          end
+          raise_offset = cycle - wait_fall_cycle;
+          if (!config_current(0)) fail("bench: configuration before the write differs from the case");
+          raise_write(kind);
+        end
+        offer_header(target, offered, taken);
+      join
+    end
+
+    // decision items
+    waited = 0;
+    while (captured_last < superblocks && waited < WAIT_ITEM_LIMIT) begin
+      @(negedge core_clk);
+      waited++;
+    end
+    wait_core(10);
+    capture_on = 1'b0;
+
+    measured = edges_after(write_rise_time, to_ps(header_time));
+    wait_trials++;
+    wait_failed = 1'b0;
+    what = $sformatf("%s %s, header %0d cycles after the rise", kind_name(kind), place_name(place), measured);
+    if (place == RAISED_IN_CORE_RESET)
+      what = $sformatf("%s raised %0d cycles into the core reset, header %0d cycles after the rise", kind_name(kind),
+                       raise_offset, measured);
+    if (!taken) wait_fail(WAIT_NOT_TAKEN, $sformatf("%s: header offered with cand_ready low", what));
+    if (from > 0 && !captured_lead(WAIT_LEAD))
+      wait_fail(WAIT_WRONG_ITEMS, $sformatf("%s: wrong items for the superblock ahead", what));
+    else if (captured_equal(from, wait_old[kind]))
+      wait_fail(WAIT_OLD_VALUE, $sformatf("%s: merged with the old value", what));
+    else if (!captured_equal(from, wait_new[kind]))
+      wait_fail(WAIT_WRONG_ITEMS, $sformatf("%s: %0d items, %0d expected", what, captured.size() - from,
+                                            wait_new[kind].size()));
+
+    // register values
+    reg_read(word_address(word), value);
+    if (value !== (WAIT_VALUES[kind] & word_bits(word)))
+      wait_fail(WAIT_READ_BACK, $sformatf("%s: 0x%h reads 0x%h", what, word_address(word), value));
+    shadow[word] = value;
+    if (place == RAISED_AFTER_CFG_RESET) begin
+      reg_read(MASK_BASE + 12'd1, value);
+      if (value !== LEAD_MASK_VALUE)
+        wait_fail(WAIT_READ_BACK, $sformatf("%s: 0x101 reads 0x%h after its write was cut by the cfg reset", what,
+                                            value));
+      shadow[RATE_WORDS + 1] = value;
+    end
+    if (wait_failed) wait_failed_trials++;
+    note($sformatf("%s: %s", what, wait_failed ? "failed" : "passed"));
+  endtask
+
+  // MASK and RATE writes take turns along the sweep
+  task automatic wait_sweep(raise_place_t place);
+    int offered;
+    int kind;
+    int trials;
+    int failed;
+    int moved;
+    int in_reset;
+    int offset_low;
+    int offset_high;
+    int failed_low;
+    int failed_high;
+
+    trials = wait_trials;
+    failed = wait_failed_trials;
+    moved = 0;
+    in_reset = 0;
+    offset_low = WAIT_RESET_CYCLES;
+    offset_high = 0;
+    failed_low = WAIT_LAST;
+    failed_high = 0;
+    for (int target = WAIT_FIRST; target <= WAIT_LAST; target++) begin
+      kind = target % WAIT_KINDS;
+      // back to the case configuration, with the masks left to the core reset where one follows
+      for (int w = 0; w < CONFIG_WORDS; w++)
+        if (shadow[w] !== config_word(0, w) && (place == RAISED_AFTER_CFG_RESET || w < RATE_WORDS)) write_word(0, w);
+      wait_trial(place, kind, target, offered);
+      if (offered != target) moved++;
+      if (write_in_reset) in_reset++;
+      if (raise_offset < offset_low) offset_low = raise_offset;
+      if (raise_offset > offset_high) offset_high = raise_offset;
+      if (wait_failed && target < failed_low) failed_low = target;
+      if (wait_failed && target > failed_high) failed_high = target;
+    end
+    trials = wait_trials - trials;
+    failed = wait_failed_trials - failed;
+    $display("write_wait: writes %s: %0d trials, headers %0d to %0d cycles after the rise, %0d failed%s",
+             place_name(place), trials, WAIT_FIRST, WAIT_LAST, failed,
+             failed > 0 ? $sformatf(" between %0d and %0d cycles", failed_low, failed_high) : "");
+    if (place == RAISED_IN_CORE_RESET)
+      $display("write_wait: writes raised %0d to %0d cycles into the core reset", offset_low, offset_high);
+    if (moved > 0)
+      fail($sformatf("bench: writes %s: %0d headers offered away from their planned cycle", place_name(place), moved));
+    if (place == RAISED_IN_CORE_RESET && in_reset != trials)
+      fail($sformatf("bench: %0d of %0d writes raised after the core reset", trials - in_reset, trials));
+    if (place != RAISED_IN_CORE_RESET && in_reset != 0)
+      fail($sformatf("bench: writes %s: %0d raised in a core reset", place_name(place), in_reset));
+  endtask
+
+  task automatic test_write_wait();
+    real          period_ns;
+    int           checked;
+    int           differing;
+    int           last;
+    raise_place_t places [0:2];
+    places = '{RAISED_IN_CORE_RESET, RAISED_AFTER_CORE_RESET, RAISED_AFTER_CFG_RESET};
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
+    wait_period_ps = int'(period_ns * 1000.0);
+    wait_high_ps = wait_period_ps / 2;
+    for (int c = 0; c < WAIT_CHECKS; c++) wait_failures[c] = 0;
+
+    note("reference decisions against the case");
+    model_config(0);
+    checked = 0;
+    differing = 0;
+    for (int k = 0; k < segment_count; k++) begin
+      if (segment_field(k, 16, 16) != 214 || segment_config(k) != 0 || beat_mem[segment_field(k, 0, 16)][480] !== 1'b1)
+        continue;
+      model_decide(k);
+      checked++;
+      if (!model_matches_case(k)) differing++;
+    end
+    $display("write_wait: reference decisions checked on %0d superblocks, %0d differ from the case", checked,
+             differing);
+    if (checked < 10 || differing > 0) fail("bench: reference decisions not confirmed by the case");
+
+    for (int kind = 0; kind < WAIT_KINDS; kind++) begin
+      model_config(0);
+      model_decide(WAIT_SEGMENT);
+      wait_old[kind] = model_items;
+      model_words[WAIT_WORDS[kind]] = WAIT_VALUES[kind];
+      model_decide(WAIT_SEGMENT);
+      wait_new[kind] = model_items;
+      $display("write_wait: %s turns the %0d items of segment %0d into %0d", kind_name(kind), wait_old[kind].size(),
+               WAIT_SEGMENT, wait_new[kind].size());
+      if (same_items(wait_old[kind], wait_new[kind]))
+        fail($sformatf("bench: %s leaves the decisions of segment %0d unchanged", kind_name(kind), WAIT_SEGMENT));
+    end
+
+    ready_mode = READY_ALWAYS;
+    monitor_on = 1'b0;
+    load_config(0);
+    for (int p = 0; p < 3; p++) wait_sweep(places[p]);
+    monitor_on = 1'b1;
+    $display("write_wait: %0d trials, %0d failed", wait_trials, wait_failed_trials);
+    wait_summary();
+
+    note("the case configuration again");
+    load_config(0);
+    check_table("table and masks after the trials");
+    last = segment_count - 1;
+    exp_ptr = segment_field(last, 32, 16);
+    send_segment(last);
+    drain();
+  endtask
+
   // case files
   task automatic load_case();
     string folder;
-    // the reset sweep borrows the workload superblocks for its STATUS reads
-    folder = {"tests/cases/", test_name == "reg_core_reset" ? "workload" : test_name};
+    // the reset sweep borrows the workload superblocks for its STATUS reads, and the write sweep the trees
+    folder = "tests/cases/";
+    if (test_name == "reg_core_reset") folder = {folder, "workload"};
+    else if (test_name == "write_wait") folder = {folder, "trees"};
+    else folder = {folder, test_name};
     count_mem[4] = '0;
     $readmemh({folder, "/counts.hex"}, count_mem);
     if (count_mem[4] !== WORD_SENTINEL) begin
@@ -1713,7 +2294,11 @@
 
     case (test_name)
       "workload": test_workload();
-      "trees", "saturation", "masks", "review": test_segments();
+      "trees": begin
+        test_segments();
+        test_write_wait();
+      end
+      "saturation", "masks", "review": test_segments();
       "stalls": test_stalls();
       "registers": test_registers();
       "core_reset": begin
@@ -1724,6 +2309,7 @@
       "reset_edges": test_reset_edges();
       "framing": test_framing();
       "reg_core_reset": test_reg_core_reset();
+      "write_wait": test_write_wait();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     if (exp_ptr != item_count) fail($sformatf("bench: %0d of %0d expected items checked", exp_ptr, item_count));
