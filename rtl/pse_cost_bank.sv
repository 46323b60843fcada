module pse_cost_bank
  import pse_pkg::*;
(
  input  logic                               clk,

  // cost formation write, wins over the lanes
  input  logic                               in_wen,
  input  logic [BANK_ADDR_W-1:0]             in_addr,
  input  logic                               in_half,
  input  logic [REC_COST_W-1:0]              in_data,

  // lane write-back, held until granted
  input  logic [LANES-1:0]                   lw_req,
  input  logic [LANES-1:0][BANK_ADDR_W-1:0]  lw_addr,
  input  logic [LANES-1:0]                   lw_half,
  input  logic [LANES-1:0][COST_W-1:0]       lw_data,
  output logic [LANES-1:0]                   lw_grant,

  // read port, data valid the cycle after the read edge
  input  logic                               ren,
  input  logic [BANK_ADDR_W-1:0]             raddr,
  output logic [BANK_DATA_W-1:0]             rdata
);

  logic [BANK_ADDR_W-1:0] lane_addr;
  logic                   lane_half;
  logic [COST_W-1:0]      lane_data;
  logic                   write_en;
  logic [BANK_ADDR_W-1:0] write_addr;
  logic                   write_half;
  logic [COST_W-1:0]      write_cost;
  logic [BANK_DATA_W-1:0] write_mask;

  assign lw_grant = in_wen ? '0 : lw_req;

  // the scheduler spaces dispatches so that at most one lane requests a bank
  always_comb begin
    lane_addr = '0;
    lane_half = 1'b0;
    lane_data = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (lw_req[lane]) begin
        lane_addr = lane_addr | lw_addr[lane];
        lane_half = lane_half | lw_half[lane];
        lane_data = lane_data | lw_data[lane];
      end
    end
  end

  assign write_en = in_wen | (|lw_req);
  assign write_addr = in_wen ? in_addr : lane_addr;
  assign write_half = in_wen ? in_half : lane_half;
  assign write_cost = in_wen ? COST_W'(in_data) : lane_data;
  assign write_mask = write_half ? {{COST_W{1'b1}}, {COST_W{1'b0}}} : {{COST_W{1'b0}}, {COST_W{1'b1}}};

  fakeregfile_128x64 u_regfile (
    .rclk      (clk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (write_en),
    .waddr_in  (write_addr),
    .wdata_in  ({2{write_cost}}),
    .wmask_in  (write_mask)
  );

endmodule
