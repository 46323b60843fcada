module pse_traceback
  import pse_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_en,

  input  logic [1:0]                      root_done,

  output logic                            trace_slot,
  output logic [NODE_W-1:0]               trace_node,
  input  logic [PART_W-1:0]               trace_part,

  output logic [1:0]                      mode_read_en,
  output logic [MODE_ADDR_W-1:0]          mode_read_addr,
  input  logic [1:0][MODE_DATA_W-1:0]     mode_read_data,

  input  logic                            item_credit,
  output logic                            item_issue,
  output logic                            item_valid,
  output logic [ITEM_USED_W-1:0]          item_data
);

  localparam logic [NODE_W-1:0] ROOT = NODE_W'(ROOT_NODE);

  logic                      walking;
  logic                      walk_slot;
  logic [1:0]                armed;
  logic                      start;
  logic                      issue;
  logic                      advance;
  logic                      load;
  logic                      finish;
  logic [NODE_W-1:0]         read_node;
  logic [NODE_W-1:0]         read_child;
  logic [NODE_W-1:0]         read_next;
  logic [SHAPE_W-1:0]        read_base;
  logic [SHAPE_W-1:0]        read_child_base;
  logic [NODE_W-1:0]         child;
  logic [NODE_W-1:0]         node;
  logic [PART_W-1:0]         part;
  logic [SHAPE_W-1:0]        base_self;
  logic [SHAPE_W-1:0]        base_child;
  logic [2:0]                step;
  logic [2:0]                last_step;
  logic                      node_8x8;
  logic                      split_large;
  logic                      visit_last;
  logic                      end_node;
  logic                      leaf;
  logic                      from_child;
  logic [1:0]                child_index;
  logic [3:0]                shape;
  logic [5:0]                child_offset;
  logic [SHAPE_W-1:0]        index;
  logic                      visit_clk;

  // walk control
  // a slot is armed while its node 84 is not done, so a decided superblock
  // is walked once even though root_done stays high until the next one starts
  assign start = ~walking & root_done[walk_slot] & armed[walk_slot];
  assign issue = walking & item_credit;
  assign advance = issue & visit_last;
  assign load = start | advance;
  assign finish = advance & ~split_large & end_node;

  always_ff @(posedge clk) begin
    armed <= ~root_done | (armed & ~{start & walk_slot, start & ~walk_slot});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walking <= 1'b0;
      walk_slot <= 1'b0;
    end else if (start) begin
      walking <= 1'b1;
    end else if (finish) begin
      walking <= 1'b0;
      walk_slot <= ~walk_slot;
    end
  end

  // decision store read, the next visit
  assign trace_slot = walk_slot;
  assign trace_node = walking ? read_node : ROOT;

  // node being read
  always_comb begin
    if (!trace_node[4]) begin
      read_child = {1'b0, trace_node[3:0], 2'b00};
    end else if (!trace_node[2]) begin
      read_child = {3'b100, trace_node[1:0], 2'b00};
    end else begin
      read_child = NODE_W'(80);
    end
  end

  // next node in walk order once the subtree of the node is done
  always_comb begin
    if (trace_node[1:0] != 2'd3) begin
      read_next = trace_node + 1'b1;
    end else if (!trace_node[6] && trace_node[3:2] != 2'd3) begin
      read_next = {3'b100, trace_node[5:2]} + 1'b1;
    end else if (!trace_node[6]) begin
      read_next = {5'b10100, trace_node[5:4]} + 1'b1;
    end else begin
      read_next = {5'b10100, trace_node[3:2]} + 1'b1;
    end
  end

  // record indices of shape 0
  always_comb begin
    if (!trace_node[6]) begin
      read_base = SHAPE_W'(trace_node) * SHAPE_W'(9);
    end else begin
      read_base = SHAPE_W'(FIRST_BIG_RECORD) + SHAPE_W'(trace_node[4:0]) * SHAPE_W'(13);
    end
  end

  always_comb begin
    if (!trace_node[4]) begin
      read_child_base = SHAPE_W'(read_child) * SHAPE_W'(9);
    end else begin
      read_child_base = SHAPE_W'(FIRST_BIG_RECORD) + SHAPE_W'(read_child[4:0]) * SHAPE_W'(13);
    end
  end

  // visit registers
  pse_clock_gate u_visit_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_en),
    .gated_clk   (visit_clk)
  );

  // the read address is chosen from the partition just read, so the next
  // visit's partition is ready when the current visit ends
  always_ff @(posedge visit_clk) begin
    node <= trace_node;
    part <= trace_part;
    child <= read_child;
    base_self <= read_base;
    base_child <= read_child_base;
    if (trace_part == PART_SPLIT && trace_node[6]) begin
      read_node <= read_child;
    end else begin
      read_node <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      step <= '0;
    end else if (issue) begin
      step <= step + 1'b1;
    end
  end

  // blocks of the visit
  assign node_8x8 = ~node[6];
  assign split_large = part == PART_SPLIT && !node_8x8;
  assign end_node = node == NODE_W'(63) || node == NODE_W'(79) || node == NODE_W'(83) || node == ROOT;

  always_comb begin
    case (part)
      PART_NONE: last_step = 3'd1;
      PART_HORZ, PART_VERT: last_step = 3'd2;
      PART_SPLIT: last_step = node_8x8 ? 3'd4 : 3'd0;
      PART_HORZ_A, PART_HORZ_B, PART_VERT_A, PART_VERT_B: last_step = 3'd3;
      default: last_step = 3'd4;
    endcase
  end

  assign visit_last = step == last_step;

  always_comb begin
    from_child = 1'b0;
    child_index = step[1:0];
    case (part)
      PART_NONE: shape = 4'd0;
      PART_HORZ: shape = {1'b0, step};
      PART_VERT: shape = {1'b0, step} + 4'd2;
      PART_HORZ_A: begin
        from_child = step != 3'd3;
        child_index = step[1:0] - 2'd1;
        shape = 4'd2;
      end
      PART_HORZ_B: begin
        from_child = step != 3'd1;
        shape = 4'd1;
      end
      PART_VERT_A: begin
        from_child = step != 3'd3;
        child_index = {step[1], 1'b0};
        shape = 4'd4;
      end
      PART_VERT_B: begin
        from_child = step != 3'd1;
        child_index = {step[0], 1'b1};
        shape = 4'd3;
      end
      PART_VERT_4: shape = {1'b0, step} + 4'd8;
      default: shape = {1'b0, step} + 4'd4;
    endcase
  end

  // children of a 16x16 node are 8x8 nodes of nine records, others have 13
  always_comb begin
    case (child_index)
      2'd0: child_offset = 6'd0;
      2'd1: child_offset = node[4] ? 6'd13 : 6'd9;
      2'd2: child_offset = node[4] ? 6'd26 : 6'd18;
      default: child_offset = node[4] ? 6'd39 : 6'd27;
    endcase
  end

  assign leaf = step != 3'd0;

  always_comb begin
    if (!leaf) begin
      index = '0;
    end else if (from_child) begin
      index = base_child + SHAPE_W'(child_offset);
    end else begin
      index = base_self + SHAPE_W'(shape);
    end
  end

  // issue stage
  logic                      a_valid;
  logic                      a_slot;
  logic                      a_leaf;
  logic                      a_first;
  logic                      a_last;
  logic [NODE_W-1:0]         a_node;
  logic [PART_W-1:0]         a_part;
  logic [SHAPE_W-1:0]        a_index;

  always_ff @(posedge clk) begin
    a_valid <= issue;
    a_slot <= walk_slot;
    a_leaf <= leaf;
    a_first <= ~leaf & node == ROOT;
    a_last <= visit_last & ~split_large & end_node;
    a_node <= (leaf & from_child) ? (child | NODE_W'(child_index)) : node;
    a_part <= leaf ? '0 : part;
    a_index <= index;
    mode_read_en <= {issue & leaf & walk_slot, issue & leaf & ~walk_slot};
  end

  assign item_issue = issue;
  assign mode_read_addr = a_index[SHAPE_W-1:2];

  // mode record stage, the buffer word arrives here
  logic                      b_valid;
  logic                      b_slot;
  logic                      b_leaf;
  logic                      b_first;
  logic                      b_last;
  logic [NODE_W-1:0]         b_node;
  logic [PART_W-1:0]         b_part;
  logic [SHAPE_W-1:0]        b_index;
  logic [MODE_W-1:0]         mode;

  always_ff @(posedge clk) begin
    b_valid <= a_valid;
    b_slot <= a_slot;
    b_leaf <= a_leaf;
    b_first <= a_first;
    b_last <= a_last;
    b_node <= a_node;
    b_part <= a_part;
    b_index <= a_index;
  end

  assign mode = b_leaf ? mode_read_data[b_slot][MODE_W*b_index[1:0] +: MODE_W] : '0;

  assign item_valid = b_valid;
  assign item_data = {b_last, b_first, b_leaf, b_part, b_node, b_index, mode};

endmodule
