`timescale 1ns/1ps

module pse_latency_tb;

  int trace = 0;

  pse_tb bench ();

  // the core reset input, sampled at the edges that the monitors count
  int unsigned cycle = 0;
  logic        reset_level;

  always @(posedge bench.core_clk) begin
    cycle++;
    if (cycle == 1 || bench.core_rst_n !== reset_level) begin
      reset_level = bench.core_rst_n;
      $fdisplay(trace, "reset %0d %b", cycle, reset_level);
    end
  end

  initial begin
    string path;
    if (!$value$plusargs("trace=%s", path)) begin
      $display("BENCH FAIL no +trace= file");
      $finish;
    end
    trace = $fopen(path, "w");
    if (trace == 0) begin
      $display("BENCH FAIL cannot write %s", path);
      $finish;
    end
  end

  final begin
    if (trace != 0) $fclose(trace);
  end

endmodule

// one line for every core_clk cycle in which the bank reads or writes
module pse_bank_monitor (
  input logic        ren_in,
  input logic [6:0]  raddr_in,
  input logic        wen_in,
  input logic [6:0]  waddr_in,
  input logic [63:0] wmask_in
);

  int          bank = -1;
  int unsigned cycle = 0;

  // rclk and wclk tick only in the cycles that use them and arrive delta
  // cycles after core_clk. The pins are sampled as they stood before the
  // core_clk edge, which is what the macro takes at its own edge.
  clocking pins @(posedge pse_latency_tb.bench.core_clk);
    input #1step reset_n = pse_latency_tb.bench.core_rst_n;
    input #1step ren_in, raddr_in, wen_in, waddr_in, wmask_in;
  endclocking

  // the bank number comes from the instance path (g_bank[N])
  initial begin
    string path;
    path = $sformatf("%m");
    for (int i = 0; i + 8 < path.len(); i++)
      if (path.substr(i, i + 6) == "g_bank[") bank = path.getc(i + 7) - 8'h30;
    wait (pse_latency_tb.trace != 0);
    $fdisplay(pse_latency_tb.trace, "bank %0d %s", bank, path);
  end

  // from X, the pins are unknown until the reset has reached the banks, and
  // a disabled port's address and mask stay unknown after it, so cycles with
  // the core reset input low are left out and a disabled port prints zeros
  always @(pins) begin
    cycle++;
    if (pins.reset_n !== 1'b0 && (pins.ren_in !== 1'b0 || pins.wen_in !== 1'b0))
      $fdisplay(pse_latency_tb.trace, "%0d %0d %b %h %b %h %h", cycle, bank, pins.ren_in,
                pins.ren_in === 1'b0 ? 7'd0 : pins.raddr_in, pins.wen_in,
                pins.wen_in === 1'b0 ? 7'd0 : pins.waddr_in,
                pins.wen_in === 1'b0 ? 64'd0 : pins.wmask_in);
  end

endmodule

bind fakeregfile_128x64 pse_bank_monitor monitor (.*);
