module pse_merge_lane
  import pse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             test_en,

  // node descriptor, taken at edge 0
  input  logic                             node_valid,
  input  logic [NODE_W-1:0]                node_number,
  input  logic                             node_slot,
  input  logic [1:0]                       node_size,
  input  logic [3:0]                       node_offset,
  input  logic [CTX_W-1:0]                 node_context,
  input  logic [3:0][CTX_W-1:0]            node_child_context,
  input  logic [LAMBDA_W-1:0]              node_lambda,
  input  logic [MASK_W-1:0]                node_mask,
  input  logic [3:0]                       node_child_none,

  // operands from the crossbar
  input  logic [12:0][REC_COST_W-1:0]      record_cost,
  input  logic [3:0][COST_W-1:0]           square_cost,

  // symbol rates
  output logic [3:0]                       row_index,
  input  logic [9:0][RATE_W-1:0]           row_rate,
  output logic [3:0][3:0]                  none_index,
  input  logic [3:0][RATE_W-1:0]           none_rate,

  // best cost write-back, held until granted
  output logic [BANKS-1:0]                 wb_req,
  output logic [BANK_ADDR_W-1:0]           wb_addr,
  output logic                             wb_half,
  output logic [COST_W-1:0]                wb_data,
  input  logic [BANKS-1:0]                 wb_grant,

  // decision, at the edge the bank takes the best cost
  output logic                             done,
  output logic [NODE_W-1:0]                done_node,
  output logic                             done_slot,
  output logic [PART_W-1:0]                done_part
);

  localparam logic [1:0] SIZE_8X8 = 2'd3;
  localparam int SUM_W = COST_W + 3;
  localparam int TERM_W = SYM_W + 2;
  localparam logic [COST_W-1:0] COST_MAX = '1;

  function automatic logic [SYM_W-1:0] symbol_cost(input logic [RATE_W-1:0] rate, input logic [LAMBDA_W-1:0] lambda);
    logic [RATE_W+LAMBDA_W-1:0] scaled;
    scaled = (RATE_W + LAMBDA_W)'(rate) * (RATE_W + LAMBDA_W)'(lambda) + (RATE_W + LAMBDA_W)'(256);
    return SYM_W'(scaled >> 9);
  endfunction

  function automatic logic [TERM_W-1:0] ab_term(input logic [SYM_W-1:0] symbol, input logic [SYM_W-1:0] first_none,
                                                input logic [SYM_W-1:0] second_none);
    return TERM_W'(symbol) - TERM_W'(first_none) - TERM_W'(second_none);
  endfunction

  function automatic logic [COST_W-1:0] clamp(input logic [SUM_W-1:0] total);
    return (total[SUM_W-1:COST_W] != '0) ? COST_MAX : total[COST_W-1:0];
  endfunction

  function automatic logic [COST_W-1:0] widen_term(input logic [TERM_W-1:0] term);
    return {{(COST_W - TERM_W){term[TERM_W-1]}}, term};
  endfunction

  // a disabled candidate never wins, and a tie keeps the lower partition
  function automatic logic upper_wins(input logic lower_valid, input logic [COST_W-1:0] lower_cost,
                                      input logic upper_valid, input logic [COST_W-1:0] upper_cost);
    return upper_valid && (!lower_valid || upper_cost < lower_cost);
  endfunction

  logic [6:0]                 stage_valid;
  logic                       wb_pending;

  logic                       descriptor_clk;
  logic [NODE_W-1:0]          descriptor_node;
  logic                       descriptor_slot;
  logic [1:0]                 descriptor_size;
  logic [3:0]                 descriptor_offset;
  logic [CTX_W-1:0]           descriptor_context;
  logic [3:0][CTX_W-1:0]      descriptor_child_context;
  logic [LAMBDA_W-1:0]        descriptor_lambda;
  logic [MASK_W-1:0]          descriptor_mask;
  logic [3:0]                 descriptor_child_none;
  logic                       large_node;
  logic [12:8]                late;

  logic                       rate_clk;
  logic [9:0][RATE_W-1:0]     rate;
  logic [3:0][RATE_W-1:0]     child_rate;
  logic                       symbol_clk;
  logic [9:0][SYM_W-1:0]      symbol;
  logic [3:0][SYM_W-1:0]      child_none_cost;
  logic                       term_clk;
  logic [7:4][TERM_W-1:0]     term;

  logic [4:0][REC_COST_W-1:0] record_front;
  logic [7:5][REC_COST_W-1:0] record_strip;
  logic [12:0][REC_COST_W-1:0] record;
  logic [2:0][COST_W-1:0]     square_front;
  logic [COST_W-1:0]          square_last;
  logic [3:0][COST_W-1:0]     square;
  logic                       front_clk;
  logic                       strip_clk;
  logic [12:8]                late_clk;
  logic                       square_clk;
  logic                       last_square_clk;

  logic                       sum_clk;
  logic [9:0][COST_W-1:0]     sum;
  logic [9:0]                 eligible;
  logic [NODE_W-1:0]          sum_node;
  logic                       sum_slot;

  logic                       pair_clk;
  logic [4:0][COST_W-1:0]     pair_cost;
  logic [4:0]                 pair_valid;
  logic [4:0]                 pair_upper;

  logic                       group_clk;
  logic [2:0][COST_W-1:0]     group_cost;
  logic [2:0]                 group_valid;
  logic [1:0][1:0]            group_part;
  logic                       group_strip_part;

  logic                       high_over_low;
  logic                       strip_over_low;
  logic                       strip_over_high;
  logic                       strip_wins;
  logic                       best_clk;
  logic [COST_W-1:0]          best_cost;
  logic [PART_W-1:0]          best_part;
  logic [NODE_W-1:0]          best_node;
  logic                       best_slot;

  // pipeline valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      wb_pending <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:0], node_valid};
      if (stage_valid[6]) begin
        wb_pending <= 1'b1;
      end else if (done) begin
        wb_pending <= 1'b0;
      end
    end
  end

  // edge 0, descriptor
  pse_clock_gate u_descriptor_gate (
    .clk         (clk),
    .enable      (node_valid),
    .test_enable (test_en),
    .gated_clk   (descriptor_clk)
  );

  always_ff @(posedge descriptor_clk) begin
    descriptor_node <= node_number;
    descriptor_slot <= node_slot;
    descriptor_size <= node_size;
    descriptor_offset <= node_offset;
    descriptor_context <= node_context;
    descriptor_child_context <= node_child_context;
    descriptor_lambda <= node_lambda;
    descriptor_mask <= node_mask;
    descriptor_child_none <= node_child_none;
  end

  assign large_node = descriptor_size != SIZE_8X8;

  // shape t comes from read 2 when its word follows the word of shape t-8
  for (genvar shape = 8; shape <= 12; shape++) begin : g_late
    logic [1:0] octet;

    assign octet = 2'((5'(descriptor_offset) + 5'(shape)) >> 3);
    assign late[shape] = octet == 2'b10;
  end

  // edge 1, rates of the node's row and of the children's NONE
  assign row_index = {descriptor_size, descriptor_context};

  for (genvar child = 0; child < 4; child++) begin : g_none_index
    assign none_index[child] = {descriptor_size + 2'd1, descriptor_child_context[child]};
  end

  pse_clock_gate u_rate_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_en),
    .gated_clk   (rate_clk)
  );

  always_ff @(posedge rate_clk) begin
    rate <= row_rate;
    child_rate <= none_rate;
  end

  // edge 2, symbol costs
  pse_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (test_en),
    .gated_clk   (symbol_clk)
  );

  always_ff @(posedge symbol_clk) begin
    for (int part = 0; part < 10; part++) begin
      symbol[part] <= symbol_cost(rate[part], descriptor_lambda);
    end
    for (int child = 0; child < 4; child++) begin
      child_none_cost[child] <= symbol_cost(child_rate[child], descriptor_lambda);
    end
  end

  // edge 3, symbol terms of the A and B partitions
  pse_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (stage_valid[2]),
    .test_enable (test_en),
    .gated_clk   (term_clk)
  );

  always_ff @(posedge term_clk) begin
    term[PART_HORZ_A] <= ab_term(symbol[PART_HORZ_A], child_none_cost[0], child_none_cost[1]);
    term[PART_HORZ_B] <= ab_term(symbol[PART_HORZ_B], child_none_cost[2], child_none_cost[3]);
    term[PART_VERT_A] <= ab_term(symbol[PART_VERT_A], child_none_cost[0], child_none_cost[2]);
    term[PART_VERT_B] <= ab_term(symbol[PART_VERT_B], child_none_cost[1], child_none_cost[3]);
  end

  // edges 1 to 3, operands
  pse_clock_gate u_front_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (test_en),
    .gated_clk   (front_clk)
  );

  always_ff @(posedge front_clk) begin
    record_front <= record_cost[4:0];
  end

  assign record[4:0] = record_front;

  pse_clock_gate u_strip_gate (
    .clk         (clk),
    .enable      (stage_valid[0] & large_node),
    .test_enable (test_en),
    .gated_clk   (strip_clk)
  );

  always_ff @(posedge strip_clk) begin
    record_strip <= record_cost[7:5];
  end

  assign record[7:5] = record_strip;

  for (genvar shape = 8; shape <= 12; shape++) begin : g_late_record
    logic [REC_COST_W-1:0] late_record;

    pse_clock_gate u_late_gate (
      .clk         (clk),
      .enable      (large_node & (late[shape] ? stage_valid[1] : stage_valid[0])),
      .test_enable (test_en),
      .gated_clk   (late_clk[shape])
    );

    always_ff @(posedge late_clk[shape]) begin
      late_record <= record_cost[shape];
    end

    assign record[shape] = late_record;
  end

  // an 8x8 node keeps its 4x4 costs where a larger node keeps its children
  pse_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (large_node ? stage_valid[2] : stage_valid[0]),
    .test_enable (test_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    square_front <= square_cost[2:0];
  end

  pse_clock_gate u_last_square_gate (
    .clk         (clk),
    .enable      (large_node ? stage_valid[2] : (late[8] ? stage_valid[1] : stage_valid[0])),
    .test_enable (test_en),
    .gated_clk   (last_square_clk)
  );

  always_ff @(posedge last_square_clk) begin
    square_last <= square_cost[3];
  end

  assign square = {square_last, square_front};

  // edge 4, ten sums with eligibility
  pse_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (stage_valid[3]),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum[PART_NONE] <= COST_W'(record[0]) + COST_W'(symbol[PART_NONE]);
    sum[PART_HORZ] <= COST_W'(record[1]) + COST_W'(record[2]) + COST_W'(symbol[PART_HORZ]);
    sum[PART_VERT] <= COST_W'(record[3]) + COST_W'(record[4]) + COST_W'(symbol[PART_VERT]);
    sum[PART_SPLIT] <= clamp(SUM_W'(square[0]) + SUM_W'(square[1]) + SUM_W'(square[2]) + SUM_W'(square[3])
                             + SUM_W'(symbol[PART_SPLIT]));

    // an eligible A/B partition has children that chose NONE, so each child
    // term is a NONE record cost and the sum stays within 32 bits. An
    // ineligible sum may wrap, because it never wins.
    sum[PART_HORZ_A] <= square[0] + square[1] + COST_W'(record[2])
                        + widen_term(term[PART_HORZ_A]);
    sum[PART_HORZ_B] <= COST_W'(record[1]) + square[2] + square[3]
                        + widen_term(term[PART_HORZ_B]);
    sum[PART_VERT_A] <= square[0] + square[2] + COST_W'(record[4])
                        + widen_term(term[PART_VERT_A]);
    sum[PART_VERT_B] <= COST_W'(record[3]) + square[1] + square[3]
                        + widen_term(term[PART_VERT_B]);

    sum[PART_HORZ_4] <= COST_W'(record[5]) + COST_W'(record[6]) + COST_W'(record[7]) + COST_W'(record[8])
                        + COST_W'(symbol[PART_HORZ_4]);
    sum[PART_VERT_4] <= COST_W'(record[9]) + COST_W'(record[10]) + COST_W'(record[11]) + COST_W'(record[12])
                        + COST_W'(symbol[PART_VERT_4]);

    eligible[3:0] <= descriptor_mask[3:0];
    eligible[PART_HORZ_A] <= descriptor_mask[PART_HORZ_A] & large_node
                             & descriptor_child_none[0] & descriptor_child_none[1];
    eligible[PART_HORZ_B] <= descriptor_mask[PART_HORZ_B] & large_node
                             & descriptor_child_none[2] & descriptor_child_none[3];
    eligible[PART_VERT_A] <= descriptor_mask[PART_VERT_A] & large_node
                             & descriptor_child_none[0] & descriptor_child_none[2];
    eligible[PART_VERT_B] <= descriptor_mask[PART_VERT_B] & large_node
                             & descriptor_child_none[1] & descriptor_child_none[3];
    eligible[9:8] <= descriptor_mask[9:8] & {2{large_node}};

    sum_node <= descriptor_node;
    sum_slot <= descriptor_slot;
  end

  // edge 5, five pairs
  pse_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (stage_valid[4]),
    .test_enable (test_en),
    .gated_clk   (pair_clk)
  );

  for (genvar pair = 0; pair < 5; pair++) begin : g_pair
    logic upper;

    assign upper = upper_wins(eligible[2 * pair], sum[2 * pair], eligible[2 * pair + 1], sum[2 * pair + 1]);

    always_ff @(posedge pair_clk) begin
      pair_upper[pair] <= upper;
      pair_cost[pair] <= upper ? sum[2 * pair + 1] : sum[2 * pair];
      pair_valid[pair] <= eligible[2 * pair] | eligible[2 * pair + 1];
    end
  end

  // edge 6, three groups
  pse_clock_gate u_group_gate (
    .clk         (clk),
    .enable      (stage_valid[5]),
    .test_enable (test_en),
    .gated_clk   (group_clk)
  );

  for (genvar group = 0; group < 2; group++) begin : g_group
    logic upper;

    assign upper = upper_wins(pair_valid[2 * group], pair_cost[2 * group], pair_valid[2 * group + 1],
                              pair_cost[2 * group + 1]);

    always_ff @(posedge group_clk) begin
      group_cost[group] <= upper ? pair_cost[2 * group + 1] : pair_cost[2 * group];
      group_valid[group] <= pair_valid[2 * group] | pair_valid[2 * group + 1];
      group_part[group] <= upper ? {1'b1, pair_upper[2 * group + 1]} : {1'b0, pair_upper[2 * group]};
    end
  end

  always_ff @(posedge group_clk) begin
    group_cost[2] <= pair_cost[4];
    group_valid[2] <= pair_valid[4];
    group_strip_part <= pair_upper[4];
  end

  // edge 7, winner or NONE when nothing is eligible
  pse_clock_gate u_best_gate (
    .clk         (clk),
    .enable      (stage_valid[6]),
    .test_enable (test_en),
    .gated_clk   (best_clk)
  );

  assign high_over_low = upper_wins(group_valid[0], group_cost[0], group_valid[1], group_cost[1]);
  assign strip_over_low = upper_wins(group_valid[0], group_cost[0], group_valid[2], group_cost[2]);
  assign strip_over_high = upper_wins(group_valid[1], group_cost[1], group_valid[2], group_cost[2]);
  assign strip_wins = high_over_low ? strip_over_high : strip_over_low;

  always_ff @(posedge best_clk) begin
    if (strip_wins) begin
      best_cost <= group_cost[2];
      best_part <= {3'b100, group_strip_part};
    end else if (high_over_low) begin
      best_cost <= group_cost[1];
      best_part <= {2'b01, group_part[1]};
    end else begin
      best_cost <= group_cost[0];
      best_part <= {2'b00, group_part[0]};
    end
    best_node <= sum_node;
    best_slot <= sum_slot;
  end

  // edge 8, best cost to its bank, 9 when cost formation holds the bank
  assign wb_req = wb_pending ? BANKS'(1) << best_node[2:0] : '0;
  assign wb_addr = {best_slot, 6'(BEST_WORD_8) + 6'(best_node[6:4])};
  assign wb_half = best_node[3];
  assign wb_data = best_cost;

  assign done = |(wb_req & wb_grant);
  assign done_node = best_node;
  assign done_slot = best_slot;
  assign done_part = best_part;

`ifndef SYNTHESIS
  // a simulation may start from random or all-ones state, so the check acts
  // only once this domain's reset has been applied and released
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // a lane takes a node every four cycles, so the write-back is over before the next
  assert property (@(posedge clk) disable iff (!(rst_n && reset_seen)) stage_valid[6] |-> !wb_pending || done);
`endif

endmodule
