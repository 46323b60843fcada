module pse_sched
  import pse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               test_en,

  // superblock events from the input side
  input  logic                               sb_start,
  input  logic                               sb_abort,
  input  logic                               sb_slot,
  input  logic                               beat_written,
  input  logic                               beat_written_slot,
  input  logic [1:0][LAMBDA_W-1:0]           slot_lambda,
  input  logic [1:0][CTX_W*NODES-1:0]        slot_context,

  // enable masks by size code
  input  logic [3:0][MASK_W-1:0]             mask,

  // bank reads
  output logic [BANKS-1:0]                   bank_ren,
  output logic [BANKS-1:0][BANK_ADDR_W-1:0]  bank_raddr,

  // crossbar control, sampled with the read
  output logic                               read_child,
  output logic [3:0]                         read_offset,
  output logic                               read_group,
  output logic                               read_half,

  // children's decisions of the node being dispatched
  output logic                               parent_slot,
  output logic [4:0]                         parent_index,
  input  logic [3:0]                         child_none,

  // node descriptor to the lanes
  output logic [LANES-1:0]                   node_valid,
  output logic [NODE_W-1:0]                  node_number,
  output logic                               node_slot,
  output logic [1:0]                         node_size,
  output logic [3:0]                         node_offset,
  output logic [CTX_W-1:0]                   node_context,
  output logic [3:0][CTX_W-1:0]              node_child_context,
  output logic [LAMBDA_W-1:0]                node_lambda,
  output logic [MASK_W-1:0]                  node_mask,
  output logic [3:0]                         node_child_none,

  // write-back events from the lanes
  input  logic [LANES-1:0]                   done,
  input  logic [LANES-1:0][NODE_W-1:0]       done_node,
  input  logic [LANES-1:0]                   done_slot,

  // per slot
  output logic [1:0]                         root_done,
  output logic [1:0]                         lane_busy_slot
);

  localparam logic [1:0] SIZE_8X8 = 2'd3;
  localparam int RECORD_INDEX_W = 10;
  localparam int PARENTS = NODES - LEAF_NODES;
  localparam logic [RECORD_INDEX_W-1:0] ROOT_RECORD = RECORD_INDEX_W'(FIRST_BIG_RECORD + 13 * (PARENTS - 1));

  function automatic logic [RECORD_INDEX_W-1:0] parent_record(input logic [4:0] parent);
    return RECORD_INDEX_W'(FIRST_BIG_RECORD) + RECORD_INDEX_W'(parent) * RECORD_INDEX_W'(13);
  endfunction

  logic [1:0][BEAT_W-1:0]        beats;
  logic [1:0][6:0]               next8;
  logic [1:0][4:0]               next16;
  logic [1:0][2:0]               next32;
  logic [1:0]                    root_issued;
  logic [1:0][6:0]               done8;
  logic [1:0][4:0]               done16;
  logic [1:0][2:0]               done32;
  logic [1:0][2:0]               in_flight;
  logic                          older;

  logic [1:0][3:0]               ready;
  logic [1:0][3:0][NODE_W-1:0]   candidate_node;
  logic [1:0][3:0][RECORD_INDEX_W-1:0]  candidate_record;
  logic                          found;
  logic                          pick_slot;
  logic [1:0]                    pick_size;
  logic [LANES-1:0]              lane_free;
  logic [LANES-1:0]              pick_lane;
  logic                          dispatch;

  logic [LANES-1:0][1:0]         lane_hold;
  logic [2:0]                    read_phase;
  logic                          issue_clk;
  logic                          issue_slot;
  logic [NODE_W-1:0]             issue_node;
  logic [1:0]                    issue_size;
  logic [RECORD_INDEX_W-1:0]            issue_record;
  logic [LANES-1:0]              issue_lane;
  logic                          large_node;
  logic [5:0]                    first_word;
  logic [CTX_W*NODES-1:0]        context_bits;

  logic                          event_valid;
  logic                          event_slot;
  logic [NODE_W-1:0]             event_node;

  // readiness, a node's last record must be in the banks
  for (genvar slot = 0; slot < 2; slot++) begin : g_ready
    logic [RECORD_INDEX_W-1:0] records;
    logic                      blocked;

    assign records = {beats[slot], 2'b00};
    assign blocked = sb_abort && sb_slot == 1'(slot);

    assign candidate_node[slot][0] = NODE_W'(ROOT_NODE);
    assign candidate_record[slot][0] = ROOT_RECORD;
    assign ready[slot][0] = !blocked && !root_issued[slot] && done32[slot][2]
                            && records > ROOT_RECORD + RECORD_INDEX_W'(12);

    assign candidate_node[slot][1] = NODE_W'(LEAF_NODES + 16) + NODE_W'(next32[slot][1:0]);
    assign candidate_record[slot][1] = parent_record({3'b100, next32[slot][1:0]});
    assign ready[slot][1] = !blocked && !next32[slot][2] && done16[slot][4:2] > next32[slot]
                            && records > candidate_record[slot][1] + RECORD_INDEX_W'(12);

    assign candidate_node[slot][2] = NODE_W'(LEAF_NODES) + NODE_W'(next16[slot][3:0]);
    assign candidate_record[slot][2] = parent_record({1'b0, next16[slot][3:0]});
    assign ready[slot][2] = !blocked && !next16[slot][4] && done8[slot][6:2] > next16[slot]
                            && records > candidate_record[slot][2] + RECORD_INDEX_W'(12);

    assign candidate_node[slot][3] = next8[slot];
    assign candidate_record[slot][3] = RECORD_INDEX_W'(next8[slot][5:0]) * RECORD_INDEX_W'(9);
    assign ready[slot][3] = !blocked && !next8[slot][6]
                            && records > candidate_record[slot][3] + RECORD_INDEX_W'(8);
  end

  // older slot first, larger node first
  always_comb begin
    found = 1'b0;
    pick_slot = older;
    pick_size = 2'd0;
    for (int order = 0; order < 2; order++) begin
      for (int size = 0; size < 4; size++) begin
        if (!found && ready[older ^ 1'(order)][size]) begin
          found = 1'b1;
          pick_slot = older ^ 1'(order);
          pick_size = 2'(size);
        end
      end
    end
  end

  always_comb begin
    pick_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      lane_free[lane] = lane_hold[lane] == 2'd0;
      if (lane_free[lane]) begin
        pick_lane = LANES'(1) << lane;
      end
    end
  end

  // the next node's first read follows the last read of the previous one
  assign dispatch = found && (|lane_free) && !read_phase[0] && !(read_phase[1] && large_node);

  // issue
  pse_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (dispatch),
    .test_enable (test_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_slot <= pick_slot;
    issue_node <= candidate_node[pick_slot][pick_size];
    issue_size <= pick_size;
    issue_record <= candidate_record[pick_slot][pick_size];
    issue_lane <= pick_lane;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_phase <= '0;
      older <= 1'b0;
    end else begin
      read_phase <= {read_phase[1] & large_node, read_phase[0], dispatch};
      if (sb_start) begin
        older <= ~sb_slot;
      end
    end
  end

  // a lane takes a node every four cycles
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_hold[lane] <= '0;
      end else if (dispatch && pick_lane[lane]) begin
        lane_hold[lane] <= 2'd3;
      end else if (lane_hold[lane] != 2'd0) begin
        lane_hold[lane] <= lane_hold[lane] - 2'd1;
      end
    end
  end

  // bank reads of records and children
  assign large_node = issue_size != SIZE_8X8;
  assign first_word = issue_record[RECORD_INDEX_W-1:4];
  assign parent_index = issue_node[4:0];

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    logic [2:0] lead;
    logic [1:0] octet;

    // lead is the shape of the node's first record in this bank
    assign lead = 3'(bank) - issue_record[2:0];
    assign octet = 2'((5'(issue_record[3:0]) + 5'(lead)) >> 3);

    always_comb begin
      if (read_phase[2]) begin
        bank_ren[bank] = 1'(bank / 4) == parent_index[0];
        bank_raddr[bank] = {issue_slot, 6'(BEST_WORD_8) + 6'(parent_index[4:2])};
      end else if (read_phase[1]) begin
        bank_ren[bank] = octet == 2'b01 && (large_node ? lead <= 3'd4 : lead == 3'd0);
        bank_raddr[bank] = {issue_slot, first_word + 6'd1};
      end else begin
        bank_ren[bank] = read_phase[0];
        bank_raddr[bank] = {issue_slot, first_word + 6'(octet[1])};
      end
    end
  end

  assign read_child = read_phase[2];
  assign read_offset = issue_record[3:0];
  assign read_group = parent_index[0];
  assign read_half = parent_index[1];

  // descriptor, taken by the lane at the first read edge
  assign context_bits = slot_context[issue_slot];

  always_comb begin
    node_context = '0;
    for (int node = 0; node < NODES; node++) begin
      if (issue_node == NODE_W'(node)) begin
        node_context = context_bits[CTX_W * node +: CTX_W];
      end
    end
  end

  always_comb begin
    node_child_context = '0;
    for (int parent = 0; parent < PARENTS; parent++) begin
      if (parent_index == 5'(parent)) begin
        node_child_context = context_bits[4 * CTX_W * parent +: 4 * CTX_W];
      end
    end
  end

  assign node_valid = read_phase[0] ? issue_lane : '0;
  assign node_number = issue_node;
  assign node_slot = issue_slot;
  assign node_size = issue_size;
  assign node_offset = issue_record[3:0];
  assign node_lambda = slot_lambda[issue_slot];
  assign node_mask = mask[issue_size];
  assign node_child_none = child_none;
  assign parent_slot = issue_slot;

  // write-back events, never two at one edge
  always_comb begin
    event_slot = 1'b0;
    event_node = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (done[lane]) begin
        event_slot = event_slot | done_slot[lane];
        event_node = event_node | done_node[lane];
      end
    end
  end

  assign event_valid = |done;

  // per-slot progress, cleared at the start or abort of the slot's superblock.
  // Nodes finish in the order they were dispatched, so a count per size does
  // the work of a done bit per node.
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic clear;
    logic issued;
    logic finished;

    assign clear = (sb_start || sb_abort) && sb_slot == 1'(slot);
    assign issued = dispatch && pick_slot == 1'(slot);
    assign finished = event_valid && event_slot == 1'(slot);

    always_ff @(posedge clk) begin
      if (!rst_n || clear) begin
        beats[slot] <= '0;
        next8[slot] <= '0;
        next16[slot] <= '0;
        next32[slot] <= '0;
        root_issued[slot] <= 1'b0;
        done8[slot] <= '0;
        done16[slot] <= '0;
        done32[slot] <= '0;
        root_done[slot] <= 1'b0;
      end else begin
        if (beat_written && beat_written_slot == 1'(slot)) begin
          beats[slot] <= beats[slot] + 1'b1;
        end
        if (issued) begin
          case (pick_size)
            2'd0: root_issued[slot] <= 1'b1;
            2'd1: next32[slot] <= next32[slot] + 1'b1;
            2'd2: next16[slot] <= next16[slot] + 1'b1;
            default: next8[slot] <= next8[slot] + 1'b1;
          endcase
        end
        if (finished) begin
          if (!event_node[6]) begin
            done8[slot] <= done8[slot] + 1'b1;
          end else if (!event_node[4]) begin
            done16[slot] <= done16[slot] + 1'b1;
          end else if (!event_node[2]) begin
            done32[slot] <= done32[slot] + 1'b1;
          end else begin
            root_done[slot] <= 1'b1;
          end
        end
      end
    end

    // nodes of an aborted superblock stay counted until their write-back
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_flight[slot] <= '0;
      end else if (issued && !finished) begin
        in_flight[slot] <= in_flight[slot] + 1'b1;
      end else if (finished && !issued) begin
        in_flight[slot] <= in_flight[slot] - 1'b1;
      end
    end

    assign lane_busy_slot[slot] = in_flight[slot] != '0;
  end

`ifndef SYNTHESIS
  // a simulation may start from random or all-ones state, so the check acts
  // only once this domain's reset has been applied and released
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!(rst_n && reset_seen)) (|done) |-> (done & (done - 1'b1)) == '0);
`endif

endmodule
