`timescale 1ns/1ps

module pse_tb_reg_check (
  input  logic        clk,
  input  logic        enable,
  input  logic        rst_n,
  input  logic        req,
  input  logic        ack,
  input  logic [31:0] rdata,
  output int          errors
);

  logic        last_req;
  logic        last_ack;
  logic [31:0] last_rdata;
  logic        last_rst_n;
  logic        judge;

  initial begin
    last_rst_n = 1'b0;
    last_req = 1'b0;
    last_ack = 1'b0;
    last_rdata = '0;
    errors = 0;
  end

  task automatic report(string message);
    errors++;
    if (errors <= 10) $display("BENCH FAIL %0t register handshake: %s", $time, message);
  endtask

  // values before each rising edge; ack changed at the previous edge, which sampled last_req.
  // A cfg reset ends the handshake from either side, so its edges are not judged.
  always @(posedge clk) begin
    judge = enable === 1'b1 && rst_n === 1'b1 && last_rst_n === 1'b1;
    if (judge && last_ack === 1'b0 && ack === 1'b1 && last_req !== 1'b1)
      report("reg_ack rose without reg_req");
    if (judge && last_ack === 1'b1 && ack === 1'b0 && last_req === 1'b1)
      report("reg_ack fell while reg_req was high");
    if (judge && last_ack === 1'b1 && ack === 1'b1 && rdata !== last_rdata)
      report("reg_rdata changed while reg_ack was high");
    last_req = req;
    last_ack = enable === 1'b1 ? ack : 1'b0;
    last_rdata = rdata;
    last_rst_n = rst_n;
  end

endmodule
