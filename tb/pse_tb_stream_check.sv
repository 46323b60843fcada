`timescale 1ns/1ps

module pse_tb_stream_check #(
  parameter int WIDTH = 160,
  parameter string NAME = "stream"
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             valid,
  input  logic             ready,
  input  logic [WIDTH-1:0] data,
  output int               errors
);

  logic             last_valid;
  logic             last_ready;
  logic [WIDTH-1:0] last_data;
  int               settle;

  initial begin
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    settle = 8;
    errors = 0;
  end

  // values before each rising edge; an offer that was not taken stays offered and unchanged
  always @(posedge clk) begin
    if (rst_n !== 1'b1) settle = 8;
    else if (settle > 0) settle--;
    if (settle == 0 && last_valid === 1'b1 && last_ready !== 1'b1 && (valid !== 1'b1 || data !== last_data)) begin
      errors++;
      if (errors <= 10)
        $display("BENCH FAIL %0t %s: offer withdrawn or changed before it was taken", $time, NAME);
    end
    last_valid = valid;
    last_ready = ready;
    last_data = data;
  end

endmodule
