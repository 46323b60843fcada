`timescale 1ns/1ps

module pse_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_BITS = 8192;
  localparam int EXTRA_BITS = 300;
  localparam int MAX_REPORTS = 5;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         cand_ready;
  logic         dec_valid;
  logic [159:0] dec_data;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  pse dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (1'b1),
    .cand_valid  (1'b0),
    .cand_ready  (cand_ready),
    .cand_header (1'b0),
    .cand_data   (480'd0),
    .dec_valid   (dec_valid),
    .dec_ready   (1'b0),
    .dec_data    (dec_data),
    .reg_req     (1'b0),
    .reg_ack     (reg_ack),
    .reg_we      (1'b0),
    .reg_addr    (12'd0),
    .reg_wdata   (32'd0),
    .reg_rdata   (reg_rdata),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // both clocks at 100 MHz, in phase
  always #5.0 core_clk = ~core_clk;
  always #5.0 cfg_clk = ~cfg_clk;

  logic [31:0] chain_mem [0:CHAINS];
  int          length [CHAINS];
  logic        inverted [CHAINS];
  logic        history [CHAINS][MAX_BITS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  int unsigned state [CHAINS];

  function automatic logic next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][7];
  endfunction

  initial begin
    string path;
    int    longest;
    int    failed;
    logic  expected;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains= file");
      $finish;
    end
    chain_mem[CHAINS] = '0;
    $readmemh(path, chain_mem);
    if (chain_mem[CHAINS] !== 32'hC3C3_C3C3) begin
      $display("SCAN FAIL cannot read %0d chains from %s", CHAINS, path);
      $finish;
    end

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      length[k] = int'(chain_mem[k][15:0]);
      inverted[k] = chain_mem[k][16];
      checked[k] = 0;
      mismatches[k] = 0;
      state[k] = 32'h9E37_79B9 ^ (32'(k + 1) * 32'h85EB_CA6B);
      if (length[k] > longest) longest = length[k];
    end
    if (longest + EXTRA_BITS > MAX_BITS) begin
      $display("SCAN FAIL a chain of %0d flops is longer than the bench", longest);
      $finish;
    end

    // bit t enters at edge t + 1 and leaves the chain after edge t + length
    for (int k = 0; k < CHAINS; k++) begin
      history[k][0] = next_bit(k);
      scan_in[k] = history[k][0];
    end
    for (int t = 1; t <= longest + EXTRA_BITS; t++) begin
      @(negedge core_clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (t >= length[k]) begin
          expected = history[k][t - length[k]] ^ inverted[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            mismatches[k]++;
            if (mismatches[k] <= MAX_REPORTS)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", k, t, scan_out[k], expected);
          end
        end
        history[k][t] = next_bit(k);
        scan_in[k] = history[k][t];
      end
    end

    failed = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("chain %2d: %5d flops, %5d bits checked, %0d mismatches", k, length[k], checked[k], mismatches[k]);
      if (mismatches[k] != 0 || checked[k] < EXTRA_BITS) failed++;
    end
    if (failed == 0) $display("SCAN PASS %0d chains", CHAINS);
    else $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
