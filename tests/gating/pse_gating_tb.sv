`timescale 1ns/1ps

module pse_gating_tb;

  int counts = 0;

  pse_tb bench ();

  // cycles in which no macro clock pin is enabled
  int unsigned cycles = 0;
  int unsigned idle = 0;
  int unsigned idle_unknown = 0;
  realtime     rise_time = -1.0;
  realtime     enabled_rise = -1.0;
  realtime     unknown_rise = -1.0;
  bit          armed = 1'b0;
  bit          released = 1'b0;
  bit          open = 1'b0;

  always @(posedge bench.core_clk) begin
    if ($sampled(bench.core_rst_n) !== 1'b1) armed = 1'b1;
    else if (armed) released = 1'b1;
    if (released) begin
      rise_time = $realtime;
      open = 1'b1;
    end
  end

  always @(negedge bench.core_clk) begin
    if (open) begin
      cycles++;
      if (enabled_rise != rise_time) begin
        if (unknown_rise == rise_time) idle_unknown++;
        else idle++;
      end
    end
    open = 1'b0;
  end

  initial begin
    string path;
    if (!$value$plusargs("gating=%s", path)) begin
      $display("BENCH FAIL no +gating= file");
      $finish;
    end
    counts = $fopen(path, "w");
    if (counts == 0) begin
      $display("BENCH FAIL cannot write %s", path);
      $finish;
    end
    $fdisplay(counts, "# macro clock pin counts, written by tests/gating/pse_gating_tb.sv");
  end

  final begin
    if (counts != 0) begin
      $fdisplay(counts, "idle cycles %0d idle %0d unknown %0d", cycles, idle, idle_unknown);
      $fflush(counts);
    end
  end

endmodule

// one macro clock pin against the enable that the macro samples with it
module pse_gating_pin #(
  parameter string PIN = "clk"
) (
  input logic clock,
  input logic enable
);

  int unsigned cycles = 0;
  int unsigned enabled = 0;
  int unsigned edges = 0;
  int unsigned mismatches = 0;
  int unsigned unknown = 0;
  int unsigned races = 0;

  int unsigned cycle_edges = 0;
  bit          cycle_clock_unknown = 1'b0;
  logic        cycle_enable;
  bit          armed = 1'b0;
  bit          released = 1'b0;
  bit          open = 1'b0;

  // the enable is taken as it stood before the core_clk edge, because in a
  // zero-delay netlist the registers that drive it can change in the same
  // time step, a few delta cycles ahead of the gated edge
  always @(posedge pse_gating_tb.bench.core_clk) begin
    if ($sampled(pse_gating_tb.bench.core_rst_n) !== 1'b1) armed = 1'b1;
    else if (armed) released = 1'b1;
    if (released) begin
      cycle_enable = $sampled(enable);
      open = 1'b1;
      if (cycle_enable === 1'b1) pse_gating_tb.enabled_rise = $realtime;
      else if (cycle_enable !== 1'b0) pse_gating_tb.unknown_rise = $realtime;
    end
  end

  // the macro must see the same enable at its own edge
  always @(posedge clock) begin
    if (clock === 1'b1) begin
      cycle_edges++;
      if (released && enable !== $sampled(enable)) races++;
    end else begin
      cycle_clock_unknown = 1'b1;
    end
  end

  always @(negedge pse_gating_tb.bench.core_clk) begin
    if (open) close_cycle();
    cycle_edges = 0;
    cycle_clock_unknown = 1'b0;
    open = 1'b0;
  end

  function automatic void close_cycle();
    cycles++;
    edges += cycle_edges;
    if (cycle_enable === 1'b1) enabled++;
    if (cycle_clock_unknown || (cycle_enable !== 1'b1 && cycle_enable !== 1'b0)) unknown++;
    else if (cycle_edges != (cycle_enable === 1'b1 ? 1 : 0)) mismatches++;
  endfunction

  final begin
    string path;
    path = $sformatf("%m");
    while (path.len() > 0 && path.getc(path.len() - 1) != ".") path = path.substr(0, path.len() - 2);
    path = path.substr(0, path.len() - 2);
    if (pse_gating_tb.counts != 0) begin
      $fdisplay(pse_gating_tb.counts, "pin %s %s cycles %0d enabled %0d edges %0d mismatches %0d unknown %0d races %0d",
                path, PIN, cycles, enabled, edges, mismatches, unknown, races);
      $fflush(pse_gating_tb.counts);
    end
  end

endmodule

bind fakeregfile_128x64 pse_gating_pin #(.PIN("rclk")) read_pin (.clock (rclk), .enable (ren_in));
bind fakeregfile_128x64 pse_gating_pin #(.PIN("wclk")) write_pin (.clock (wclk), .enable (wen_in));
bind fakeram7_256x256 pse_gating_pin #(.PIN("clk")) ram_pin (.clock (clk), .enable (ce_in));
