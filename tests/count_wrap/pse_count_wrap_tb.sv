`timescale 1ns/1ps

module pse_count_wrap_tb;

  import pse_pkg::*;

  localparam logic [11:0] STATUS_ADDR = 12'h200;
  localparam logic [11:0] CLEAR_ADDR = 12'h201;
  localparam int COUNT_BITS = 16;
  localparam int RESET_CYCLES = 8;
  localparam int REG_TIMEOUT = 100;
  localparam int DROPPED_BEATS = 3;
  localparam realtime RUN_LIMIT_NS = 1.0e6;

  logic                     core_clk = 1'b0;
  logic                     cfg_clk = 1'b0;
  logic                     rst_n = 1'b0;
  logic                     cfg_rst_n = 1'b0;
  logic                     reg_req = 1'b0;
  logic                     reg_we = 1'b0;
  logic [REG_ADDR_W-1:0]    reg_addr = '0;
  logic [REG_DATA_W-1:0]    reg_wdata = '0;
  logic                     reg_ack;
  logic [REG_DATA_W-1:0]    reg_rdata;
  logic                     hold_headers;
  logic                     busy = 1'b0;
  logic [1:0]               in_flight = 2'd0;
  logic                     shape_error = 1'b0;
  logic                     framing_error = 1'b0;
  logic                     dropped_beat = 1'b0;
  logic                     done_pulse = 1'b0;
  logic                     done_on_clear = 1'b0;
  logic                     sb_done;
  logic                     dec_valid = 1'b0;
  logic                     dec_ready = 1'b1;
  logic [3:0][MASK_W-1:0]   masks;
  logic                     table_we;
  logic [RATE_ADDR_W-1:0]   table_waddr;
  logic [RATE_W-1:0]        table_wdata;
  logic [RATE_ADDR_W-1:0]   table_raddr;

  pse_reg_port dut (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (1'b0),
    .merging       (2'b00),
    .hold_headers  (hold_headers),
    .busy          (busy),
    .in_flight     (in_flight),
    .shape_error   (shape_error),
    .framing_error (framing_error),
    .dropped_beat  (dropped_beat),
    .sb_done       (sb_done),
    .dec_valid     (dec_valid),
    .dec_ready     (dec_ready),
    .masks         (masks),
    .table_we      (table_we),
    .table_waddr   (table_waddr),
    .table_wdata   (table_wdata),
    .table_raddr   (table_raddr),
    .table_rdata   (RATE_W'(0))
  );

  // a completion in the cycle of a clear is placed by watching the port's
  // own clear term, because the bench cannot see that cycle at the ports
  assign sb_done = done_pulse | (done_on_clear & dut.clear);

  // clocks
  initial begin
    real period_ns;
    int  period_ps;
    int  high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.842;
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

  // completions seen by the port
  longint completions = 0;

  always @(posedge core_clk) begin
    if (rst_n && sb_done === 1'b1) completions <= completions + 1;
  end

  // errors
  int errors = 0;
  int reads = 0;

  function automatic void fail(string message);
    errors++;
    $display("COUNT-WRAP FAIL %s", message);
  endfunction

  // register port
  task automatic reg_access(logic we, logic [11:0] addr, logic [31:0] data_in, output logic [31:0] data_out);
    int waited;
    @(negedge cfg_clk);
    reg_we <= we;
    reg_addr <= addr;
    reg_wdata <= data_in;
    reg_req <= 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail($sformatf("access at 0x%h not acknowledged", addr));
        finish_run();
      end
    end while (reg_ack !== 1'b1);
    data_out = reg_rdata;
    reg_req <= 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > REG_TIMEOUT) begin
        fail("reg_ack stays high after the request fell");
        finish_run();
      end
    end while (reg_ack !== 1'b0);
  endtask

  // status fields other than the count
  logic       exp_shape = 1'b0;
  logic       exp_framing = 1'b0;
  logic       exp_stall = 1'b0;
  logic [7:0] exp_dropped = '0;

  function automatic logic [15:0] expected_low();
    return {exp_dropped, 2'b00, exp_stall, exp_framing, exp_shape, in_flight, busy};
  endfunction

  bit [COUNT_BITS-1:0] first_seen = '0;
  bit                  all_ones_seen = 1'b0;
  bit                  wrap_seen = 1'b0;

  task automatic check_status(string what, logic [15:0] expected_count, output logic [31:0] value);
    logic [31:0] expected;
    reg_access(1'b0, STATUS_ADDR, 32'h0, value);
    reads++;
    expected = {expected_count, expected_low()};
    $display("%s: STATUS 0x%h", what, value);
    if (value[31:16] !== expected[31:16])
      fail($sformatf("%s: count 0x%h, expected 0x%h", what, value[31:16], expected[31:16]));
    if (value[15:0] !== expected[15:0])
      fail($sformatf("%s: STATUS bits 15:0 0x%h, expected 0x%h", what, value[15:0], expected[15:0]));
  endtask

  // completions, one idle cycle after every fifth, so the count both
  // steps on consecutive edges and holds between them
  task automatic complete(longint number);
    for (longint k = 0; k < number; k++) begin
      @(negedge core_clk);
      done_pulse = 1'b1;
      if (k % 5 == 4) begin
        @(negedge core_clk);
        done_pulse = 1'b0;
      end
    end
    @(negedge core_clk);
    done_pulse = 1'b0;
    @(negedge core_clk);
  endtask

  task automatic pulse(ref logic signal);
    @(negedge core_clk);
    signal = 1'b1;
    @(negedge core_clk);
    signal = 1'b0;
  endtask

  // chosen points: each power of two and the value below it, two
  // alternating patterns, all ones, the wrap and one past it
  longint points [$];

  initial begin
    for (int k = 1; k < COUNT_BITS; k++) begin
      points.push_back((longint'(1) << k) - 1);
      points.push_back(longint'(1) << k);
    end
    points.push_back(longint'(16'h5555));
    points.push_back(longint'(16'hAAAA));
    points.push_back(longint'(16'hFFFF));
    points.push_back(longint'(1) << COUNT_BITS);
    points.push_back((longint'(1) << COUNT_BITS) + 1);
    points.sort();
  end

  task automatic finish_run();
    if (errors == 0 && first_seen == '1 && all_ones_seen && wrap_seen)
      $display("COUNT-WRAP PASS %0d reads, %0d completions, count bits 0 to 15 each set at its first set point, 0xffff read, wrap to 0 at 65536",
               reads, completions);
    else begin
      if (first_seen != '1) begin
        string missing;
        missing = "";
        for (int k = 0; k < COUNT_BITS; k++)
          if (!first_seen[k]) missing = {missing, $sformatf(" %0d", k)};
        $display("COUNT-WRAP FAIL count bits not seen set at their first set point:%s", missing);
      end
      if (!all_ones_seen) $display("COUNT-WRAP FAIL 0xffff not read");
      if (!wrap_seen) $display("COUNT-WRAP FAIL no wrap to 0 at 65536");
      $display("COUNT-WRAP FAIL %0d errors", errors);
      $fatal(1);
    end
    $finish;
  endtask

  initial begin
    #RUN_LIMIT_NS;
    fail("the run did not end");
    finish_run();
  end

  // run
  initial begin
    logic [31:0] unused;
    logic [31:0] value;
    longint      target;

    repeat (RESET_CYCLES) @(negedge cfg_clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
    check_status("after reset", 16'h0000, value);

    // sticky bits and the dropped count, then the count run
    pulse(shape_error);
    pulse(framing_error);
    dec_valid = 1'b1;
    dec_ready = 1'b0;
    @(negedge core_clk);
    dec_valid = 1'b0;
    dec_ready = 1'b1;
    repeat (DROPPED_BEATS) pulse(dropped_beat);
    exp_shape = 1'b1;
    exp_framing = 1'b1;
    exp_stall = 1'b1;
    exp_dropped = 8'(DROPPED_BEATS);
    check_status("sticky bits set", 16'h0000, value);

    foreach (points[i]) begin
      target = points[i];
      complete(target - completions);
      if (completions != target) fail($sformatf("drove %0d completions, meant %0d", completions, target));
      in_flight = 2'(i % 3);
      busy = in_flight != 2'd0;
      check_status($sformatf("after %0d completions", target), 16'(target), value);
      for (int k = 0; k < COUNT_BITS; k++)
        if (target == (longint'(1) << k) && value[31:16] === 16'(target)) first_seen[k] = 1'b1;
      if (target == longint'(16'hFFFF) && value[31:16] === 16'hFFFF) all_ones_seen = 1'b1;
      if (target == (longint'(1) << COUNT_BITS) && value[31:16] === 16'h0000) wrap_seen = 1'b1;
    end

    // a clear with a completion in its cycle keeps that completion
    complete(16'h1234);
    done_on_clear = 1'b1;
    reg_access(1'b1, CLEAR_ADDR, 32'hFFFF_FFFF, unused);
    done_on_clear = 1'b0;
    exp_shape = 1'b0;
    exp_framing = 1'b0;
    exp_stall = 1'b0;
    exp_dropped = '0;
    check_status("clear with a completion in its cycle", 16'h0001, value);

    finish_run();
  end

endmodule
