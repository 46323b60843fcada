module pse_decision_store
  import pse_pkg::*;
(
  input  logic                            clk,

  // lane decisions, at the write-back edge
  input  logic [LANES-1:0]                write_en,
  input  logic [LANES-1:0]                write_slot,
  input  logic [LANES-1:0][NODE_W-1:0]    write_node,
  input  logic [LANES-1:0][PART_W-1:0]    write_part,

  // children of a parent, index = parent node - 64
  input  logic                            parent_slot,
  input  logic [4:0]                      parent_index,
  output logic [3:0]                      child_none,

  // traceback
  input  logic                            trace_slot,
  input  logic [NODE_W-1:0]               trace_node,
  output logic [PART_W-1:0]               trace_part
);

  localparam int PARENTS = NODES - LEAF_NODES;

  logic [1:0][NODES-1:0][PART_W-1:0] part;

  // at most one lane writes at any edge
  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    for (genvar node = 0; node < NODES; node++) begin : g_node
      logic [LANES-1:0] hit;
      logic [PART_W-1:0] data;

      always_comb begin
        data = '0;
        for (int lane = 0; lane < LANES; lane++) begin
          hit[lane] = write_en[lane] && write_slot[lane] == 1'(slot) && write_node[lane] == NODE_W'(node);
          if (hit[lane]) begin
            data = data | write_part[lane];
          end
        end
      end

      always_ff @(posedge clk) begin
        if (|hit) begin
          part[slot][node] <= data;
        end
      end
    end
  end

  always_comb begin
    child_none = '0;
    for (int parent = 0; parent < PARENTS; parent++) begin
      if (parent_index == 5'(parent)) begin
        for (int child = 0; child < 4; child++) begin
          child_none[child] = part[parent_slot][4 * parent + child] == PART_NONE;
        end
      end
    end
  end

  always_comb begin
    trace_part = '0;
    for (int node = 0; node < NODES; node++) begin
      if (trace_node == NODE_W'(node)) begin
        trace_part = part[trace_slot][node];
      end
    end
  end

endmodule
