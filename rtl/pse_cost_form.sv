module pse_cost_form
  import pse_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  input  logic                         sb_abort,
  input  logic                         beat_valid,
  input  logic                         beat_slot,
  input  logic [BEAT_W-1:0]            beat_number,
  input  logic [LAMBDA_W-1:0]          beat_lambda,
  input  logic [3:0][D_W-1:0]          beat_distortion,
  input  logic [3:0][R_W-1:0]          beat_rate,

  output logic [BANKS-1:0]             write_en,
  output logic [BANK_ADDR_W-1:0]       write_addr,
  output logic                         write_half,
  output logic [3:0][REC_COST_W-1:0]   write_cost,
  output logic                         beat_written,
  output logic                         beat_written_slot
);

  localparam int PRODUCT_W = R_W + LAMBDA_W;
  localparam int SCALED_W = PRODUCT_W - 9;

  logic                          scale_valid;
  logic                          scale_slot;
  logic [BEAT_W-1:0]             scale_beat;
  logic [3:0][D_W-1:0]           scale_distortion;
  logic [3:0][SCALED_W-1:0]      scaled_rate;
  logic                          scale_clk;
  logic                          cost_valid;
  logic                          cost_group;
  logic [3:0]                    cost_records;
  logic                          cost_clk;

  // stage 1: rate x lambda with rounding
  pse_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (test_en),
    .gated_clk   (scale_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
    end else begin
      scale_valid <= beat_valid;
    end
  end

  always_ff @(posedge scale_clk) begin
    scale_slot <= beat_slot;
    scale_beat <= beat_number;
    scale_distortion <= beat_distortion;
  end

  for (genvar j = 0; j < 4; j++) begin : g_scale
    always_ff @(posedge scale_clk) begin
      scaled_rate[j] <= SCALED_W'((beat_rate[j] * beat_lambda + PRODUCT_W'(256)) >> 9);
    end
  end

  // stage 2: add distortion
  pse_clock_gate u_cost_gate (
    .clk         (clk),
    .enable      (scale_valid),
    .test_enable (test_en),
    .gated_clk   (cost_clk)
  );

  // beats still in the pipe at an abort belong to the aborted superblock
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= scale_valid & ~sb_abort;
    end
  end

  always_ff @(posedge cost_clk) begin
    beat_written_slot <= scale_slot;
    write_addr <= {scale_slot, scale_beat[BEAT_W-1:2]};
    write_half <= scale_beat[1];
    cost_group <= scale_beat[0];
    cost_records <= (scale_beat == BEAT_W'(BEATS - 1)) ? 4'b0001 : 4'b1111;
  end

  for (genvar j = 0; j < 4; j++) begin : g_cost
    always_ff @(posedge cost_clk) begin
      write_cost[j] <= REC_COST_W'(scale_distortion[j]) + REC_COST_W'(scaled_rate[j]);
    end
  end

  // bank write enables, record i to bank i mod 8
  assign write_en = {cost_records & {4{cost_valid & cost_group}}, cost_records & {4{cost_valid & ~cost_group}}};
  assign beat_written = cost_valid;

endmodule
