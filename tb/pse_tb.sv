`timescale 1ns/1ps

module pse_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_ITEMS = 8192;
  localparam int MAX_SEGMENTS = 128;
  localparam int MAX_CONFIGS = 16;
  localparam int CONFIG_WORDS = 164;
  localparam int RATE_WORDS = 160;
  localparam logic [11:0] MASK_BASE = 12'h100;
  localparam logic [11:0] STATUS_ADDR = 12'h200;
  localparam logic [11:0] CLEAR_ADDR = 12'h201;
  localparam logic [480:0] BEAT_SENTINEL = {1'b1, {60{8'hC3}}};
  localparam logic [159:0] ITEM_SENTINEL = {20{8'hC3}};
  localparam logic [95:0] SEGMENT_SENTINEL = {12{8'hC3}};
  localparam logic [31:0] WORD_SENTINEL = 32'hC3C3_C3C3;
  localparam int CORE_RESET_CYCLES = 40;
  localparam int CFG_RESET_CYCLES = 6;
  localparam int BEAT_TIMEOUT = 50000;
  localparam int DRAIN_TIMEOUT = 50000;
  localparam int REG_TIMEOUT = 20000;
  localparam int WATCHDOG_CYCLES = 1000000;
  localparam int MAX_ERRORS = 20;
  // a held MASK or RATE write ends about 40 cycles after the last record beat, and the rest covers the crossing
  localparam int HELD_WRITE_LIMIT = 100;

  typedef enum int {READY_ALWAYS, READY_LOW, READY_RANDOM} ready_mode_t;

  // ports
  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;
  logic         cand_valid = 1'b0;
  logic         cand_ready;
  logic         cand_header = 1'b0;
  logic [479:0] cand_data = '0;
  logic         dec_valid;
  logic         dec_ready = 1'b0;
  logic [159:0] dec_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_we = 1'b0;
  logic [11:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  pse dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cand_valid  (cand_valid),
    .cand_ready  (cand_ready),
    .cand_header (cand_header),
    .cand_data   (cand_data),
    .dec_valid   (dec_valid),
    .dec_ready   (dec_ready),
    .dec_data    (dec_data),
    .reg_req     (reg_req),
    .reg_ack     (reg_ack),
    .reg_we      (reg_we),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // checkers
  int  reset_core_errors;
  int  reset_cfg_errors;
  int  stream_errors;
  int  handshake_errors;
  logic checks_on = 1'b0;

  pse_tb_reset_check #(.WIDTH(2), .NAME("core reset")) u_core_reset_check (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .quiet  ({cand_ready, dec_valid}),
    .errors (reset_core_errors)
  );

  pse_tb_reset_check #(.WIDTH(1), .NAME("cfg reset")) u_cfg_reset_check (
    .clk    (cfg_clk),
    .rst_n  (cfg_rst_n),
    .quiet  (reg_ack),
    .errors (reset_cfg_errors)
  );

  pse_tb_stream_check #(.WIDTH(160), .NAME("decision port")) u_dec_check (
    .clk    (core_clk),
    .rst_n  (core_rst_n),
    .valid  (dec_valid),
    .ready  (dec_ready),
    .data   (dec_data),
    .errors (stream_errors)
  );

  pse_tb_reg_check u_reg_check (
    .clk    (cfg_clk),
    .enable (checks_on),
    .rst_n  (cfg_rst_n),
    .req    (reg_req),
    .ack    (reg_ack),
    .rdata  (reg_rdata),
    .errors (handshake_errors)
  );

  // clocks
  int unsigned cycle = 0;

  initial begin
    real period_ns;
    int  period_ps;
    int  high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(high_ps / 1000.0) core_clk = 1'b1;
      #((period_ps - high_ps) / 1000.0) core_clk = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  always @(posedge core_clk) cycle <= cycle + 1;

  // case data
  string        test_name = "workload";
  logic [480:0] beat_mem [0:MAX_BEATS];
  logic [159:0] item_mem [0:MAX_ITEMS];
  logic [95:0]  segment_mem [0:MAX_SEGMENTS];
  logic [31:0]  config_mem [0:MAX_CONFIGS * CONFIG_WORDS];
  logic [31:0]  count_mem [0:4];
  int           beat_count;
  int           segment_count;
  int           item_count;
  int           config_count;

  // results
  int errors = 0;
  bit run_done = 1'b0;

  task automatic finish_run();
    int total;
    total = errors + reset_core_errors + reset_cfg_errors + stream_errors + handshake_errors;
    if (total == 0 && run_done) $display("BENCH PASS");
    else $display("BENCH FAIL %s: %0d errors", test_name, total);
    $finish;
  endtask

  bit verbose = 1'b0;

  task automatic note(string message);
    if (verbose) $display("%0t %s", $time, message);
  endtask

  task automatic fail(string message);
    errors++;
    $display("BENCH FAIL %0t %s", $time, message);
    if (errors >= MAX_ERRORS) finish_run();
  endtask

  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    fail("watchdog: the run did not end");
    finish_run();
  end

  // random numbers
  int unsigned cand_seed;
  int unsigned dec_seed;
  int unsigned cfg_seed;

  function automatic int unsigned next_random(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int cand_random(int unsigned below);
    return int'(next_random(cand_seed) % below);
  endfunction

  function automatic int dec_random(int unsigned below);
    return int'(next_random(dec_seed) % below);
  endfunction

  function automatic int cfg_random(int unsigned below);
    return int'(next_random(cfg_seed) % below);
  endfunction

  // item fields for messages
  function automatic string describe(logic [159:0] item);
    if (item[85])
      return $sformatf("leaf record %0d node %0d first %0b last %0b mode %h upper %h",
                       item[73:64], item[80:74], item[86], item[87], item[63:0], item[159:88]);
    return $sformatf("partition %0d node %0d first %0b last %0b low %h upper %h",
                     item[84:81], item[80:74], item[86], item[87], item[73:0], item[159:88]);
  endfunction

  // decision port
  ready_mode_t ready_mode = READY_LOW;
  int          ready_left = 0;
  logic        ready_level = 1'b0;
  bit          monitor_on = 1'b0;
  int          exp_ptr = 0;
  int          item_limit = 0;
  int          superblocks_done = 0;
  int unsigned last_item_cycle [0:255];

  function automatic logic next_ready();
    if (ready_mode == READY_ALWAYS) return 1'b1;
    if (ready_mode == READY_LOW) return 1'b0;
    if (ready_left == 0) begin
      ready_level = !ready_level;
      if (ready_level) ready_left = 1 + dec_random(24);
      else if (dec_random(40) == 0) ready_left = 100 + dec_random(600);
      else ready_left = 1 + dec_random(16);
    end
    ready_left--;
    return ready_level;
  endfunction

  task automatic take_item();
    if (exp_ptr >= item_limit) begin
      fail($sformatf("%s: unexpected item %s", test_name, describe(dec_data)));
      return;
    end
    if (dec_data !== item_mem[exp_ptr])
      fail($sformatf("%s: item %0d expected %s got %s", test_name, exp_ptr,
                     describe(item_mem[exp_ptr]), describe(dec_data)));
    if (item_mem[exp_ptr][87]) begin
      last_item_cycle[superblocks_done % 256] = cycle + 1;
      superblocks_done++;
    end
    exp_ptr++;
  endtask

  always @(negedge core_clk) begin
    logic ready_now;
    ready_now = next_ready();
    if (monitor_on && dec_valid === 1'b1 && ready_now) take_item();
    dec_ready <= ready_now;
  end

  always @(negedge core_clk)
    if (checks_on && ($isunknown(cand_ready) || $isunknown(dec_valid)))
      fail("cand_ready or dec_valid unknown");

  always @(negedge cfg_clk)
    if (checks_on && $isunknown(reg_ack)) fail("reg_ack unknown");

  // expected status
  logic       exp_shape = 1'b0;
  logic       exp_framing = 1'b0;
  int         exp_dropped = 0;

  function automatic logic [31:0] expected_status();
    return {16'h0, 8'(exp_dropped), 3'b000, exp_framing, exp_shape, 3'b000};
  endfunction

  function automatic void clear_expected();
    exp_shape = 1'b0;
    exp_framing = 1'b0;
    exp_dropped = 0;
  endfunction

  // candidate port
  bit          stall_on = 1'b0;
  int          beats_sent = 0;
  int unsigned last_beat_cycle = 0;

  function automatic int cand_gap();
    if (!stall_on) return 0;
    if (cand_random(64) == 0) return 20 + cand_random(100);
    if (cand_random(4) == 0) return 1 + cand_random(8);
    return 0;
  endfunction

  // starts and ends at a falling core_clk edge
  task automatic send_beat(logic [480:0] beat);
    int waited;
    int gap;
    waited = 0;
    gap = cand_gap();
    if (gap > 0) begin
      cand_valid <= 1'b0;
      repeat (gap) @(negedge core_clk);
    end
    cand_valid <= 1'b1;
    cand_header <= beat[480];
    cand_data <= beat[479:0];
    while (cand_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > BEAT_TIMEOUT) begin
        fail("cand_ready stays low");
        finish_run();
      end
    end
    @(negedge core_clk);
    beats_sent++;
    last_beat_cycle = cycle;
  endtask

  function automatic int segment_field(int k, int low, int width);
    return int'((segment_mem[k] >> low) & ((96'd1 << width) - 1));
  endfunction

  function automatic int segment_config(int k);
    return segment_field(k, 64, 8);
  endfunction

  task automatic send_segment(int k);
    int first;
    int count;
    if (k >= segment_count) begin
      fail($sformatf("bench: segment %0d beyond the case", k));
      finish_run();
    end
    @(negedge core_clk);
    first = segment_field(k, 0, 16);
    count = segment_field(k, 16, 16);
    item_limit = segment_field(k, 32, 16) + segment_field(k, 48, 16);
    exp_shape |= segment_mem[k][80];
    exp_framing |= segment_mem[k][81];
    exp_dropped = exp_dropped + segment_field(k, 72, 8);
    if (exp_dropped > 255) exp_dropped = 255;
    for (int i = 0; i < count; i++) send_beat(beat_mem[first + i]);
    cand_valid <= 1'b0;
  endtask

  task automatic wait_core(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_cfg(int count);
    repeat (count) @(negedge cfg_clk);
  endtask

  // completion flags of forked steps
  localparam int WRITE_DONE = 0;
  localparam int READ_DONE = 1;
  localparam int SEGMENT_SENT = 2;
  localparam int TRAFFIC_DONE = 3;
  bit done [0:3];
  int fork_count;
  int fork_config;
  int fork_word;
  logic [31:0] fork_value;

  task automatic wait_flag(int flag, int limit, string what);
    int waited;
    waited = 0;
    while (!done[flag]) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: not done within %0d cycles", what, limit));
        finish_run();
      end
    end
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    if (ready_mode == READY_LOW) ready_mode = READY_ALWAYS;
    while (exp_ptr < item_limit) begin
      @(negedge core_clk);
      waited++;
      if (waited > DRAIN_TIMEOUT) begin
        fail($sformatf("%s: %0d decision items missing, next expected %s", test_name,
                       item_limit - exp_ptr, describe(item_mem[exp_ptr])));
        finish_run();
      end
    end
    wait_core(40);
  endtask

  // register port
  int unsigned ack_cycle = 0;

  // both start at a falling cfg_clk edge
  task automatic reg_start(logic we, logic [11:0] addr, logic [31:0] data);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
  endtask

  task automatic reg_finish(output logic [31:0] data);
    int waited;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail($sformatf("register access at 0x%h not acknowledged", reg_addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    data = reg_rdata;
    ack_cycle = cycle;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
      if (waited > REG_TIMEOUT) begin
        fail("reg_ack stays high after the request fell");
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    @(negedge cfg_clk);
    reg_start(1'b1, addr, data);
    reg_finish(unused);
  endtask

  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    @(negedge cfg_clk);
    reg_start(1'b0, addr, 32'h0);
    reg_finish(data);
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected, string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h", what, addr, value, expected));
  endtask

  task automatic check_status(string what = "status");
    check_read(STATUS_ADDR, expected_status(), what);
  endtask

  task automatic clear_status();
    reg_write(CLEAR_ADDR, 32'hFFFF_FFFF);
    clear_expected();
    check_status("status after CLEAR");
  endtask

  // table and masks as written
  logic [31:0] shadow [0:CONFIG_WORDS-1];
  bit          shadow_valid [0:CONFIG_WORDS-1];

  function automatic logic [11:0] word_address(int w);
    return w < RATE_WORDS ? 12'(w) : MASK_BASE + 12'(w - RATE_WORDS);
  endfunction

  function automatic logic [31:0] word_bits(int w);
    return w < RATE_WORDS ? 32'h0000_0FFF : 32'h0000_03FF;
  endfunction

  function automatic logic [31:0] config_word(int c, int w);
    return config_mem[c * CONFIG_WORDS + w];
  endfunction

  function automatic bit config_current(int c);
    for (int w = 0; w < CONFIG_WORDS; w++)
      if (!shadow_valid[w] || shadow[w] !== config_word(c, w)) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int single_change(int from, int to);
    int found;
    int count;
    found = -1;
    count = 0;
    for (int w = 0; w < CONFIG_WORDS; w++)
      if (config_word(from, w) !== config_word(to, w)) begin
        found = w;
        count++;
      end
    if (count != 1) begin
      $display("BENCH FAIL bench: configurations %0d and %0d differ in %0d words", from, to, count);
      errors++;
    end
    return found;
  endfunction

  task automatic write_word(int c, int w);
    reg_write(word_address(w), config_word(c, w));
    shadow[w] = config_word(c, w);
    shadow_valid[w] = 1'b1;
  endtask

  task automatic load_config(int c);
    for (int w = 0; w < CONFIG_WORDS; w++)
      if (!shadow_valid[w] || shadow[w] !== config_word(c, w)) write_word(c, w);
  endtask

  function automatic void masks_reset();
    for (int s = 0; s < 4; s++) begin
      shadow[RATE_WORDS + s] = 32'h3FF;
      shadow_valid[RATE_WORDS + s] = 1'b1;
    end
  endfunction

  task automatic check_table(string what);
    logic [31:0] value;
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      reg_read(word_address(w), value);
      if (value !== (shadow[w] & word_bits(w)))
        fail($sformatf("%s: read 0x%h gave 0x%h, expected 0x%h", what, word_address(w), value,
                       shadow[w] & word_bits(w)));
    end
  endtask

  task automatic run_segments(int from, int to);
    for (int k = from; k < to; k++) begin
      if (!config_current(segment_config(k))) begin
        drain();
        load_config(segment_config(k));
      end
      send_segment(k);
    end
  endtask

  // resets
  int beats_at_rise = 0;
  int unsigned rise_cycle = 0;

  task automatic core_reset_assert();
    core_rst_n <= 1'b0;
    repeat (3) @(posedge core_clk);
    @(negedge core_clk);
    exp_ptr = item_limit;
    clear_expected();
    masks_reset();
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    beats_at_rise = beats_sent;
    rise_cycle = cycle;
  endtask

  task automatic core_reset_settle();
    bit seen;
    seen = 1'b0;
    for (int k = 1; k <= 6; k++) begin
      @(negedge core_clk);
      if (k >= 4 && cand_ready === 1'b1) seen = 1'b1;
    end
    if (!seen) fail("cand_ready not high by the sixth edge after the core reset");
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_reset_assert();
    wait_core(CORE_RESET_CYCLES - 4);
    core_reset_release();
    core_reset_settle();
  endtask

  // starts at a falling cfg_clk edge
  task automatic cfg_reset_now(int hold);
    cfg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    wait_cfg(hold);
    cfg_rst_n <= 1'b1;
  endtask

  // runs

  task automatic report_figure();
    int unsigned span;
    int count;
    count = superblocks_done;
    if (count < 10 || count > 256) begin
      fail($sformatf("workload: %0d superblocks, need 10 to 256", count));
      return;
    end
    span = last_item_cycle[count - 1] - last_item_cycle[0];
    $display("workload: %0d superblocks, %0d items, %0d cycles between the first and last superblock",
             count, exp_ptr, span);
    $display("FIGURE superblock_cycles %0d", (span + count - 2) / (count - 1));
  endtask

  task automatic test_workload();
    load_config(0);
    check_status("status after reset");
    ready_mode = READY_ALWAYS;
    for (int k = 0; k < segment_count; k++) send_segment(k);
    drain();
    check_status();
    report_figure();
  endtask

  task automatic test_segments();
    ready_mode = READY_ALWAYS;
    run_segments(0, segment_count);
    drain();
    check_status();
  endtask

  task automatic test_stalls();
    stall_on = 1'b1;
    ready_mode = READY_RANDOM;
    run_segments(0, segment_count);
    drain();
    stall_on = 1'b0;
    ready_mode = READY_ALWAYS;
    check_status();
  endtask

  task automatic test_registers();
    logic [11:0] unused [0:15];
    int          w;
    unused = '{12'h0A0, 12'h0BF, 12'h0FF, 12'h104, 12'h107, 12'h1FF, 12'h202, 12'h2FF,
               12'h300, 12'h400, 12'h4A0, 12'h500, 12'h800, 12'h900, 12'hC00, 12'hFFF};

    for (int s = 0; s < 4; s++) check_read(MASK_BASE + 12'(s), 32'h3FF, "mask reset value");
    check_status("status reset value");

    note("every table and mask bit both ways");
    load_config(0);
    check_table("pattern");
    load_config(1);
    check_table("inverse pattern");

    note("unused addresses and a write to STATUS");
    for (int i = 0; i < 16; i++) reg_write(unused[i], 32'hFFFF_FFFF ^ 32'(unused[i]));
    reg_write(STATUS_ADDR, 32'hFFFF_FFFF);
    for (int i = 0; i < 16; i++) check_read(unused[i], 32'h0, "unused address");
    check_table("table after writes to unused addresses");
    check_status();

    note("status with one and two superblocks in flight and a header held");
    load_config(2);
    ready_mode = READY_LOW;
    send_segment(0);
    wait_core(600);
    if (dec_valid !== 1'b1) fail("no decision item offered for a finished superblock");
    check_read(STATUS_ADDR, 32'h3, "status with one superblock in flight");
    send_segment(1);
    wait_core(600);
    check_read(STATUS_ADDR, 32'h5, "status with two superblocks in flight");
    send_segment(2);
    for (int i = 0; i < 200; i++) begin
      if (cand_ready !== 1'b0) begin
        fail($sformatf("cand_ready high %0d cycles after a header was held", i));
        break;
      end
      @(negedge core_clk);
    end
    check_read(STATUS_ADDR, 32'h5, "status with a header held");
    ready_mode = READY_ALWAYS;
    send_segment(3);
    drain();
    check_status();

    note("sticky bits and CLEAR");
    for (int k = 4; k < 8; k++) send_segment(k);
    drain();
    if (expected_status() !== 32'h0000_0518) fail("bench: sticky expectation");
    check_status("sticky bits");
    reg_write(STATUS_ADDR, 32'h0);
    check_status("sticky bits after a write to STATUS");
    clear_status();

    note("MASK and RATE writes while decision items are held back");
    for (int k = 8; k < 12; k += 2) begin
      w = single_change(k == 8 ? 2 : 3, k == 8 ? 3 : 4);
      ready_mode = READY_LOW;
      done[WRITE_DONE] = 1'b0;
      fork_count = beats_sent + 150;
      fork_config = k == 8 ? 3 : 4;
      fork_word = w;
      fork
        begin
          while (beats_sent < fork_count) @(negedge core_clk);
          write_word(fork_config, fork_word);
          done[WRITE_DONE] = 1'b1;
        end
      join_none
      send_segment(k);
      wait_flag(WRITE_DONE, 4 * HELD_WRITE_LIMIT, "write with decision items held back");
      if (ack_cycle <= last_beat_cycle || ack_cycle - last_beat_cycle > HELD_WRITE_LIMIT)
        fail($sformatf("held write acknowledged %0d cycles after the last record beat, expected 1 to %0d",
                       int'(ack_cycle) - int'(last_beat_cycle), HELD_WRITE_LIMIT));
      $display("held write at 0x%h acknowledged %0d cycles after the last record beat", word_address(w),
               int'(ack_cycle) - int'(last_beat_cycle));
      if (exp_ptr != segment_field(k, 32, 16)) fail("bench: decision items moved while held back");
      send_segment(k + 1);
      wait_core(100);
      ready_mode = READY_ALWAYS;
      drain();
    end

    note("MASK and RATE writes held while the input stalls inside a superblock");
    for (int k = 12; k < 18; k += 3) begin
      send_segment(k);
      wait_core(50);
      check_read(STATUS_ADDR, 32'h3, "status inside a superblock");
      w = single_change(k == 12 ? 4 : 5, k == 12 ? 5 : 6);
      done[WRITE_DONE] = 1'b0;
      fork_config = k == 12 ? 5 : 6;
      fork_word = w;
      fork
        begin
          write_word(fork_config, fork_word);
          done[WRITE_DONE] = 1'b1;
        end
      join_none
      wait_core(400);
      if (done[WRITE_DONE]) fail($sformatf("write to 0x%h taken inside a superblock", word_address(w)));
      send_segment(k + 1);
      wait_flag(WRITE_DONE, 4 * HELD_WRITE_LIMIT, "held write after the superblock");
      if (k == 15) begin
        fork
          send_segment(k + 2);
          for (int i = 0; i < 16; i++) begin
            w = cfg_random(RATE_WORDS);
            check_read(word_address(w), shadow[w] & word_bits(w), "table read during traffic");
          end
        join
      end else begin
        send_segment(k + 2);
      end
      drain();
    end
    check_status();
    check_table("table at the end");
  endtask

  task automatic test_core_reset();
    load_config(0);
    ready_mode = READY_ALWAYS;
    send_segment(0);
    send_segment(1);
    drain();
    check_status("sticky bits before the reset");

    note("two superblocks held behind the decision port");
    fork_count = segment_field(2, 32, 16) + 10;
    fork
      begin
        send_segment(2);
        send_segment(3);
      end
      begin
        while (exp_ptr < fork_count) @(negedge core_clk);
        ready_mode = READY_LOW;
      end
    join
    wait_core(300);
    if (dec_valid !== 1'b1) fail("bench: no decision item waiting before the reset");
    core_reset();
    check_status("status after a core reset");
    for (int s = 0; s < 4; s++) check_read(MASK_BASE + 12'(s), 32'h3FF, "mask after a core reset");
    check_table("table after a core reset");
    ready_mode = READY_ALWAYS;
    if (!config_current(1)) fail("bench: state after the reset differs from the case");
    send_segment(4);
    drain();
    check_status();

    note("upstream idle inside a superblock");
    send_segment(5);
    wait_core(100);
    core_reset();
    send_segment(6);
    drain();
    check_status();

    note("upstream carries on through the reset");
    send_segment(7);
    fork_count = beats_sent + 5;
    fork
      send_segment(8);
      begin
        while (beats_sent < fork_count) @(negedge core_clk);
        core_reset();
      end
    join
    exp_dropped = beats_sent - beats_at_rise;
    $display("core reset with the upstream sending: %0d beats dropped after the reset",
             beats_sent - beats_at_rise);
    if (exp_dropped < 100) fail("bench: too few beats after the reset");
    wait_core(20);
    check_status("stray beats after the reset");
    send_segment(9);
    drain();
    check_status();
    clear_status();

    note("RATE write held when the reset comes");
    send_segment(10);
    wait_core(50);
    fork_word = single_change(1, 2);
    done[WRITE_DONE] = 1'b0;
    fork
      begin
        write_word(2, fork_word);
        done[WRITE_DONE] = 1'b1;
      end
    join_none
    wait_core(200);
    if (done[WRITE_DONE]) fail("RATE write taken inside a superblock");
    core_reset();
    wait_flag(WRITE_DONE, 600, "write pending across a core reset");
    if (ack_cycle <= rise_cycle) fail("pending write acknowledged before the core reset ended");
    check_status("status after a core reset");
    check_table("table with a write held at the reset");
    send_segment(11);
    drain();
    check_status();

    note("two in flight and a header held when the reset comes");
    ready_mode = READY_LOW;
    send_segment(12);
    send_segment(13);
    send_segment(14);
    wait_core(300);
    core_reset();
    ready_mode = READY_ALWAYS;
    send_segment(15);
    drain();
    check_status();
  endtask

  task automatic test_cfg_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          w;
    int          resets;
    int          offsets [0:7];
    int          swept;
    bit          acked;
    offsets = '{1, 2, 3, 4, 5, 6, 8, 12};

    load_config(0);

    note("traffic while the register port resets");
    stall_on = 1'b1;
    ready_mode = READY_RANDOM;
    done[TRAFFIC_DONE] = 1'b0;
    resets = 0;
    fork
      begin
        for (int k = 0; k < 6; k++) send_segment(k);
        drain();
        done[TRAFFIC_DONE] = 1'b1;
      end
      while (!done[TRAFFIC_DONE]) begin
        case (cfg_random(4))
          0: begin
            reg_read(STATUS_ADDR, value);
            if (value[31:16] != 0 || value[15:3] != 0 || value[2:1] == 2'b11 || (value[2:1] != 0 && !value[0]))
              fail($sformatf("status 0x%h during traffic", value));
          end
          1: begin
            w = cfg_random(CONFIG_WORDS);
            check_read(word_address(w), shadow[w] & word_bits(w), "read during traffic");
          end
          default: begin
            w = cfg_random(CONFIG_WORDS);
            @(negedge cfg_clk);
            reg_start(cfg_random(2) == 1, word_address(w), shadow[w]);
            wait_cfg(cfg_random(8));
            cfg_reset_now(4 + cfg_random(5));
            resets++;
          end
        endcase
        wait_cfg(cfg_random(12));
      end
    join
    stall_on = 1'b0;
    ready_mode = READY_ALWAYS;
    $display("cfg_reset: %0d cfg resets during traffic", resets);
    if (resets < 3) fail("bench: too few cfg resets during traffic");
    check_status();
    check_table("table after cfg resets during traffic");

    note("held write interrupted by a cfg reset, then a read in the first cycle after it");
    send_segment(6);
    wait_core(50);
    w = single_change(0, 1);
    @(negedge cfg_clk);
    reg_start(1'b1, word_address(w), config_word(1, w));
    for (int i = 0; i < 25; i++) begin
      @(negedge cfg_clk);
      if (reg_ack === 1'b1) fail("RATE write acknowledged inside a superblock");
    end
    cfg_reset_now(CFG_RESET_CYCLES);
    done[READ_DONE] = 1'b0;
    fork_word = w;
    fork
      begin
        reg_start(1'b0, word_address(fork_word), 32'h0);
        reg_finish(fork_value);
        done[READ_DONE] = 1'b1;
      end
    join_none
    wait_core(300);
    if (done[READ_DONE]) fail("read served while an earlier write was still in the core side");
    send_segment(7);
    wait_flag(READ_DONE, 800, "read after a cfg reset");
    value = fork_value;
    if (value !== (config_word(1, w) & 32'hFFF))
      fail($sformatf("write carried out across a cfg reset: read 0x%h, expected 0x%h", value,
                     config_word(1, w) & 32'hFFF));
    shadow[w] = config_word(1, w);
    send_segment(8);
    drain();

    note("writes cut short by a cfg reset at growing distances");
    swept = 0;
    for (int x = 0; x < RATE_WORDS; x++) begin
      if (config_word(2, x) === config_word(1, x)) continue;
      old_value = shadow[x] & 32'hFFF;
      new_value = config_word(2, x) & 32'hFFF;
      @(negedge cfg_clk);
      reg_start(1'b1, word_address(x), config_word(2, x));
      acked = 1'b0;
      for (int i = 0; i < offsets[swept % 8]; i++) begin
        @(negedge cfg_clk);
        if (reg_ack === 1'b1) acked = 1'b1;
      end
      cfg_reset_now(CFG_RESET_CYCLES);
      reg_start(1'b0, word_address(x), 32'h0);
      reg_finish(value);
      if (value !== old_value && value !== new_value)
        fail($sformatf("write cut by a cfg reset left 0x%h at 0x%h, neither 0x%h nor 0x%h", value,
                       word_address(x), old_value, new_value));
      if (acked && value !== new_value) fail("acknowledged write lost in a cfg reset");
      $display("write cut %0d cfg cycles after the request: %s", offsets[swept % 8],
               value === new_value ? "carried out" : "not carried out");
      shadow[x] = value === new_value ? config_word(2, x) : shadow[x];
      swept++;
    end
    if (swept != 8) fail("bench: sweep size");
    check_table("table after cut writes");
    load_config(1);
    send_segment(9);
    send_segment(10);
    drain();
    check_status();
  endtask

  task automatic test_reset_edges();
    logic [31:0] value;
    int          w;

    load_config(0);
    ready_mode = READY_ALWAYS;

    note("MASK write pending across a core reset, header offered as the reset ends");
    for (int k = 0; k < 4; k += 2) begin
      send_segment(k);
      wait_core(50);
      w = single_change(1, k == 0 ? 2 : 3);
      done[WRITE_DONE] = 1'b0;
      done[SEGMENT_SENT] = 1'b0;
      fork_config = k == 0 ? 2 : 3;
      fork_word = w;
      fork
        begin
          write_word(fork_config, fork_word);
          done[WRITE_DONE] = 1'b1;
        end
      join_none
      wait_core(200);
      if (done[WRITE_DONE]) fail($sformatf("write to 0x%h taken inside a superblock", word_address(w)));
      @(negedge core_clk);
      core_reset_assert();
      if (k == 2) begin
        note("header offered while the block is still in reset");
        wait_core(10);
        fork_count = k + 1;
        fork
          begin
            send_segment(fork_count);
            done[SEGMENT_SENT] = 1'b1;
          end
        join_none
        wait_core(CORE_RESET_CYCLES - 14);
        core_reset_release();
      end else begin
        wait_core(CORE_RESET_CYCLES - 4);
        core_reset_release();
        fork_count = k + 1;
        fork
          begin
            send_segment(fork_count);
            done[SEGMENT_SENT] = 1'b1;
          end
        join_none
      end
      core_reset_settle();
      wait_flag(WRITE_DONE, 600, "write pending across a core reset");
      if (ack_cycle <= rise_cycle) fail("pending write acknowledged before the core reset ended");
      wait_flag(SEGMENT_SENT, 2000, "superblock after the reset");
      drain();
      check_table("table after a write pending across a core reset");
      check_status();
    end

    note("a read raised while the core is in reset, and one raised as the reset falls");
    for (int i = 0; i < 2; i++) begin
      load_config(4);
      done[READ_DONE] = 1'b0;
      if (i == 0) begin
        @(negedge core_clk);
        core_reset_assert();
        wait_core(5);
        @(negedge cfg_clk);
        reg_start(1'b0, MASK_BASE + 12'd1, 32'h0);
      end else begin
        @(negedge cfg_clk);
        reg_start(1'b0, MASK_BASE + 12'd2, 32'h0);
        core_reset_assert();
      end
      fork
        begin
          reg_finish(fork_value);
          done[READ_DONE] = 1'b1;
        end
      join_none
      wait_core(CORE_RESET_CYCLES - 10);
      if (done[READ_DONE]) fail("read acknowledged while the core was in reset");
      core_reset_release();
      core_reset_settle();
      wait_flag(READ_DONE, 600, "read pending across a core reset");
      value = fork_value;
      if (value !== 32'h3FF)
        fail($sformatf("read pending across a core reset gave 0x%h, expected the value after the reset 0x3ff",
                       value));
    end

    note("a write raised while the core is in reset");
    load_config(4);
    @(negedge core_clk);
    core_reset_assert();
    wait_core(5);
    @(negedge cfg_clk);
    reg_start(1'b1, MASK_BASE + 12'd3, config_word(5, RATE_WORDS + 3));
    done[WRITE_DONE] = 1'b0;
    fork
      begin
        reg_finish(fork_value);
        done[WRITE_DONE] = 1'b1;
      end
    join_none
    wait_core(CORE_RESET_CYCLES - 10);
    if (done[WRITE_DONE]) fail("write acknowledged while the core was in reset");
    core_reset_release();
    core_reset_settle();
    wait_flag(WRITE_DONE, 600, "write pending across a core reset");
    shadow[RATE_WORDS + 3] = config_word(5, RATE_WORDS + 3);
    check_table("masks after a write pending across a core reset");
    if (!config_current(5)) fail("bench: state after the reset differs from the case");
    send_segment(4);
    drain();

    note("requests in the first cycles after a cfg reset");
    for (int offset = 0; offset < 8; offset++) begin
      w = cfg_random(RATE_WORDS);
      @(negedge cfg_clk);
      cfg_reset_now(4);
      wait_cfg(offset);
      reg_start(1'b0, word_address(w), 32'h0);
      reg_finish(value);
      if (value !== (shadow[w] & 32'hFFF))
        fail($sformatf("read %0d cycles after a cfg reset gave 0x%h, expected 0x%h", offset, value,
                       shadow[w] & 32'hFFF));
    end
    @(negedge cfg_clk);
    cfg_reset_now(4);
    reg_start(1'b1, 12'h005, shadow[5] ^ 32'h555);
    reg_finish(value);
    check_read(12'h005, (shadow[5] ^ 32'h555) & 32'hFFF, "write in the first cycle after a cfg reset");
    write_word(5, 5);
    check_table("table at the end");
    check_status();
  endtask

  task automatic test_framing();
    ready_mode = READY_ALWAYS;
    load_config(0);
    for (int k = 0; k < 4; k++) send_segment(k);
    drain();
    check_status("strays and a short superblock");
    clear_status();
    for (int k = 4; k < 9; k++) send_segment(k);
    drain();
    check_status("early headers");
    clear_status();
    send_segment(9);
    drain();
    check_status("shape codes");
    clear_status();
    send_segment(10);
    send_segment(11);
    drain();
    check_status("abort inside the merge");
    clear_status();
    send_segment(12);
    drain();
    check_status("saturating stray count");
    clear_status();
    send_segment(13);
    drain();
    check_status();
  endtask

  // case files
  task automatic load_case();
    string folder;
    folder = {"tests/cases/", test_name};
    count_mem[4] = '0;
    $readmemh({folder, "/counts.hex"}, count_mem);
    if (count_mem[4] !== WORD_SENTINEL) begin
      fail($sformatf("cannot read %s/counts.hex", folder));
      finish_run();
    end
    beat_count = int'(count_mem[0]);
    segment_count = int'(count_mem[1]);
    item_count = int'(count_mem[2]);
    config_count = int'(count_mem[3]);
    if (beat_count >= MAX_BEATS || segment_count >= MAX_SEGMENTS || item_count >= MAX_ITEMS ||
        config_count >= MAX_CONFIGS || config_count == 0) begin
      fail($sformatf("case %s is larger than the bench", test_name));
      finish_run();
    end
    $readmemh({folder, "/beats.hex"}, beat_mem);
    $readmemh({folder, "/items.hex"}, item_mem);
    $readmemh({folder, "/segments.hex"}, segment_mem);
    $readmemh({folder, "/configs.hex"}, config_mem);
    if (beat_mem[beat_count] !== BEAT_SENTINEL || item_mem[item_count] !== ITEM_SENTINEL ||
        segment_mem[segment_count] !== SEGMENT_SENTINEL ||
        config_mem[config_count * CONFIG_WORDS] !== WORD_SENTINEL) begin
      fail($sformatf("case files in %s do not match their counts", folder));
      finish_run();
    end
  endtask

  initial begin
    int unsigned seed;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    verbose = $test$plusargs("verbose");
    cand_seed = 32'h1234_5677 ^ (seed * 32'h9E37_79B9);
    dec_seed = 32'h7654_3211 ^ (seed * 32'h85EB_CA6B);
    cfg_seed = 32'h0F0F_1357 ^ (seed * 32'hC2B2_AE35);
    // a real falling edge, so asynchronous reset stages clear at once
    #0.1;
    core_rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    for (int w = 0; w < CONFIG_WORDS; w++) begin
      shadow[w] = '0;
      shadow_valid[w] = 1'b0;
    end
    load_case();

    // both resets held from the start
    wait_core(CORE_RESET_CYCLES);
    @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    checks_on <= 1'b1;
    monitor_on = 1'b1;
    wait_core(8);

    case (test_name)
      "workload": test_workload();
      "trees", "saturation", "masks", "review": test_segments();
      "stalls": test_stalls();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "cfg_reset": test_cfg_reset();
      "reset_edges": test_reset_edges();
      "framing": test_framing();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    if (exp_ptr != item_count) fail($sformatf("bench: %0d of %0d expected items checked", exp_ptr, item_count));
    run_done = 1'b1;
    finish_run();
  end

endmodule
