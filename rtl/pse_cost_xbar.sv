module pse_cost_xbar
  import pse_pkg::*;
(
  input  logic                              clk,

  // read sampled by the banks at this edge
  input  logic                              read_child,
  input  logic [3:0]                        read_offset,
  input  logic                              read_group,
  input  logic                              read_half,

  // bank words, the cycle after the read edge
  input  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_data,

  // operands in shape order
  output logic [12:0][REC_COST_W-1:0]       record_cost,
  output logic [3:0][COST_W-1:0]            square_cost
);

  logic                         child_q;
  logic [3:0]                   offset_q;
  logic                         group_q;
  logic                         half_q;
  logic [2*BANKS-1:0][COST_W-1:0] cost_half;

  always_ff @(posedge clk) begin
    child_q <= read_child;
    offset_q <= read_offset;
    group_q <= read_group;
    half_q <= read_half;
  end

  // half index {half, bank} = record index mod 16
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_half
    assign cost_half[bank] = bank_data[bank][COST_W-1:0];
    assign cost_half[BANKS + bank] = bank_data[bank][BANK_DATA_W-1:COST_W];
  end

  // shapes 5 to 8 double as the children's best costs on a child read
  for (genvar child = 0; child < 4; child++) begin : g_square
    logic [3:0] select;

    assign select = child_q ? {half_q, group_q, 2'(child)} : offset_q + 4'(5 + child);
    assign square_cost[child] = cost_half[select];
  end

  for (genvar shape = 0; shape < 13; shape++) begin : g_record
    if (shape >= 5 && shape <= 8) begin : g_shared
      assign record_cost[shape] = square_cost[shape - 5][REC_COST_W-1:0];
    end else begin : g_own
      logic [3:0] select;

      assign select = offset_q + 4'(shape);
      assign record_cost[shape] = cost_half[select][REC_COST_W-1:0];
    end
  end

endmodule
