`timescale 1ns/1ps

module pse_tb_reset_check #(
  parameter int WIDTH = 1,
  parameter string NAME = "reset"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] quiet,
  output int               errors
);

  int low_run;
  int high_run;

  initial begin
    low_run = 0;
    high_run = 0;
    errors = 0;
  end

  // edges counted from the reset input's last fall and rise
  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      if (high_run > 0) low_run = 0;
      high_run = 0;
      low_run++;
    end else begin
      high_run++;
    end
  end

  // the block acts by the third edge after the fall and leaves at the fourth to sixth after the rise
  always @(negedge clk) begin
    if (low_run >= 3 && high_run <= 3 && quiet !== '0) begin
      errors++;
      if (errors <= 10)
        $display("BENCH FAIL %0t %s: outputs %b not low in reset (edge %0d after the fall, %0d after the rise)",
                 $time, NAME, quiet, low_run, high_run);
    end
  end

endmodule
