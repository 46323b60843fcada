`timescale 1ns/1ps

module pse_reset_x_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int ACT_EDGES = 3;
  localparam int LEAVE_EDGES = 6;
  localparam int SUPERBLOCK_BEATS = 214;
  localparam int MAX_BEATS = 8192;
  localparam int CONFIG_WORDS = 164;
  localparam int RATE_WORDS = 160;
  localparam logic [11:0] MASK_BASE = 12'h100;
  localparam logic [11:0] STATUS_ADDR = 12'h200;
  localparam logic [31:0] WORD_SENTINEL = 32'hC3C3_C3C3;
  localparam int TIMEOUT = 20000;
  localparam int MAX_REPORTS = 10;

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
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (16'h0000),
    .scan_out    (scan_out)
  );

  // clocks, 941 ps and 4 ns
  initial forever begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  initial begin
    #0.3;
    forever #2.0 cfg_clk = ~cfg_clk;
  end

  // errors
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("RESET-X ERROR %.3f ns %s", $realtime, message);
  endfunction

  // each domain is checked from the edge where its first reset has acted
  int core_low = 0;
  int cfg_low = 0;
  bit core_checked = 1'b0;
  bit cfg_checked = 1'b0;

  always @(posedge core_clk) begin
    core_low = core_rst_n === 1'b0 ? core_low + 1 : 0;
    if (core_low >= ACT_EDGES) core_checked = 1'b1;
  end

  always @(posedge cfg_clk) begin
    cfg_low = cfg_rst_n === 1'b0 ? cfg_low + 1 : 0;
    if (cfg_low >= ACT_EDGES) cfg_checked = 1'b1;
  end

  // core side outputs
  int  items = 0;
  int  superblocks = 0;
  bit  item_seen = 1'b0;
  bit  data_reported = 1'b0;

  always @(negedge core_clk) begin
    if (core_checked) begin
      if ($isunknown(cand_ready)) fail("cand_ready unknown");
      if ($isunknown(dec_valid)) fail("dec_valid unknown");
      if ($isunknown(scan_out)) fail($sformatf("scan_out unknown: %b", scan_out));
      if (dec_valid === 1'b1) item_seen = 1'b1;
      // the output register has no reset, so dec_data is unknown until it
      // takes the first item and never again after that
      if (item_seen && $isunknown(dec_data)) fail("dec_data unknown after the first item");
      if (!item_seen && $isunknown(dec_data) && !data_reported) begin
        $display("note: dec_data unknown before the first item (output register without reset)");
        data_reported = 1'b1;
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        items++;
        if (dec_data[87] === 1'b1) superblocks++;
      end
    end
  end

  // cfg side outputs
  always @(negedge cfg_clk) begin
    if (cfg_checked) begin
      if ($isunknown(reg_ack)) fail("reg_ack unknown");
    end
  end

  // case data
  logic [480:0] beat_mem [0:MAX_BEATS];
  logic [31:0]  config_mem [0:CONFIG_WORDS];
  logic [31:0]  count_mem [0:4];

  task automatic load_case();
    count_mem[4] = '0;
    config_mem[CONFIG_WORDS] = '0;
    $readmemh("tests/cases/workload/counts.hex", count_mem);
    $readmemh("tests/cases/workload/beats.hex", beat_mem);
    $readmemh("tests/cases/workload/configs.hex", config_mem);
    if (count_mem[4] !== WORD_SENTINEL || count_mem[0] < 3 * SUPERBLOCK_BEATS) begin
      $display("RESET-X FAIL cannot read the workload case");
      $finish;
    end
    for (int k = 0; k < 3; k++)
      if (beat_mem[k * SUPERBLOCK_BEATS][480] !== 1'b1) begin
        $display("RESET-X FAIL beat %0d of the workload case is not a header", k * SUPERBLOCK_BEATS);
        $finish;
      end
  endtask

  // candidate port, from a falling core_clk edge
  task automatic send_beats(int first, int count);
    int waited;
    for (int b = first; b < first + count; b++) begin
      cand_valid <= 1'b1;
      cand_header <= beat_mem[b][480];
      cand_data <= beat_mem[b][479:0];
      waited = 0;
      while (cand_ready !== 1'b1) begin
        @(negedge core_clk);
        if (++waited > TIMEOUT) begin
          fail($sformatf("cand_ready stays low at beat %0d", b));
          cand_valid <= 1'b0;
          return;
        end
      end
      @(negedge core_clk);
    end
    cand_valid <= 1'b0;
  endtask

  task automatic wait_superblocks(int count);
    int waited;
    waited = 0;
    while (superblocks < count) begin
      @(negedge core_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("%0d of %0d superblocks finished", superblocks, count));
        return;
      end
    end
  endtask

  // register port, from a falling cfg_clk edge
  task automatic reg_access(logic we, logic [11:0] addr, logic [31:0] data, output logic [31:0] value);
    int waited;
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail($sformatf("register access at 0x%h not acknowledged", addr));
        reg_req <= 1'b0;
        return;
      end
    end while (reg_ack !== 1'b1);
    value = reg_rdata;
    if (!we && $isunknown(value)) fail($sformatf("read of 0x%h acknowledged with unknown data", addr));
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > TIMEOUT) begin
        fail("reg_ack stays high after the request fell");
        return;
      end
    end while (reg_ack !== 1'b0);
  endtask

  task automatic reg_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    @(negedge cfg_clk);
    reg_access(1'b1, addr, data, unused);
  endtask

  task automatic check_read(logic [11:0] addr, logic [31:0] expected);
    logic [31:0] value;
    @(negedge cfg_clk);
    reg_access(1'b0, addr, 32'h0, value);
    if (value !== expected) fail($sformatf("read 0x%h gave 0x%h, expected 0x%h", addr, value, expected));
  endtask

  task automatic load_config();
    for (int w = 0; w < CONFIG_WORDS; w++)
      reg_write(w < RATE_WORDS ? 12'(w) : MASK_BASE + 12'(w - RATE_WORDS), config_mem[w]);
  endtask

  // resets, from a falling edge of their own clock
  task automatic core_reset();
    core_rst_n <= 1'b0;
    repeat (CORE_RESET_CYCLES) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic cfg_reset();
    cfg_rst_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (CFG_RESET_CYCLES) @(negedge cfg_clk);
    cfg_rst_n <= 1'b1;
  endtask

  task automatic wait_ready(string what);
    bit seen;
    seen = 1'b0;
    for (int k = 1; k <= LEAVE_EDGES; k++) begin
      @(negedge core_clk);
      if (cand_ready === 1'b1) seen = 1'b1;
    end
    if (!seen) fail($sformatf("cand_ready not high by the sixth edge after %s", what));
  endtask

  bit register_done;

  initial begin
    load_case();

    // from X with the clocks running, then both resets at their minimum width
    repeat (20) @(negedge core_clk);
    fork
      core_reset();
      begin
        @(negedge cfg_clk);
        cfg_reset();
      end
    join
    wait_ready("the first reset");
    if (!core_checked || !cfg_checked) fail("a reset was never seen to act");

    // a superblock after the first reset
    repeat (20) @(negedge core_clk);
    dec_ready <= 1'b1;
    load_config();
    check_read(STATUS_ADDR, 32'h0);
    @(negedge core_clk);
    send_beats(0, SUPERBLOCK_BEATS);
    wait_superblocks(1);

    // core reset alone, halfway through a superblock and with a write pending
    @(negedge core_clk);
    send_beats(SUPERBLOCK_BEATS, 100);
    register_done = 1'b0;
    fork
      begin
        reg_write(MASK_BASE + 12'd3, config_mem[RATE_WORDS + 3]);
        register_done = 1'b1;
      end
    join_none
    repeat (3) @(negedge core_clk);
    core_reset();
    wait_ready("the core reset");
    wait (register_done);
    @(negedge core_clk);
    send_beats(SUPERBLOCK_BEATS, SUPERBLOCK_BEATS);
    wait_superblocks(2);
    if (items == 0) fail("no decision item seen");

    // cfg reset alone, during a read and while a superblock streams
    fork
      begin
        @(negedge core_clk);
        send_beats(2 * SUPERBLOCK_BEATS, SUPERBLOCK_BEATS);
      end
      begin
        repeat (10) @(negedge cfg_clk);
        reg_we <= 1'b0;
        reg_addr <= STATUS_ADDR;
        reg_req <= 1'b1;
        repeat (2) @(negedge cfg_clk);
        cfg_reset();
        repeat (2 * CFG_RESET_CYCLES) @(negedge cfg_clk);
        check_read(MASK_BASE + 12'd3, config_mem[RATE_WORDS + 3] & 32'h3FF);
      end
    join
    wait_superblocks(3);
    repeat (50) @(negedge core_clk);

    if (errors == 0)
      $display("RESET-X PASS %0d superblocks, %0d items, outputs known after every reset", superblocks, items);
    else
      $display("RESET-X FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #200000;
    $display("RESET-X FAIL the run did not end");
    $finish;
  end

endmodule
