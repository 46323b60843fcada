module pse
  import pse_pkg::*;
(
  input  logic                    core_clk,
  input  logic                    core_rst_n,
  input  logic                    cfg_clk,
  input  logic                    cfg_rst_n,

  input  logic                    cand_valid,
  output logic                    cand_ready,
  input  logic                    cand_header,
  input  logic [4*RECORD_W-1:0]   cand_data,

  output logic                    dec_valid,
  input  logic                    dec_ready,
  output logic [ITEM_W-1:0]       dec_data,

  input  logic                    reg_req,
  output logic                    reg_ack,
  input  logic                    reg_we,
  input  logic [REG_ADDR_W-1:0]   reg_addr,
  input  logic [REG_DATA_W-1:0]   reg_wdata,
  output logic [REG_DATA_W-1:0]   reg_rdata,

  input  logic                    scan_mode,
  input  logic                    scan_en,
  // the chains are stitched in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]             scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]             scan_out
);

  // resets
  logic rst_n;
  logic cfg_reset_n;

  pse_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (rst_n)
  );

  pse_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (cfg_reset_n)
  );

  assign scan_out = '0;

  // superblock control
  logic                              hold_headers;
  logic [1:0]                        lane_busy_slot;
  logic [1:0]                        root_done;
  logic                              slot_release;
  logic                              release_slot;
  logic                              sb_start;
  logic                              sb_abort;
  logic                              sb_slot;
  logic [1:0]                        merging;
  logic [1:0][LAMBDA_W-1:0]          slot_lambda;
  logic [1:0][CTX_W*NODES-1:0]       slot_context;

  // status
  logic                              busy;
  logic [1:0]                        in_flight;
  logic                              shape_error;
  logic                              framing_error;
  logic                              dropped_beat;

  // beats to cost formation
  logic                              beat_valid;
  logic                              beat_slot;
  logic [BEAT_W-1:0]                 beat_number;
  logic [LAMBDA_W-1:0]               beat_lambda;
  logic [3:0][D_W-1:0]               beat_distortion;
  logic [3:0][R_W-1:0]               beat_rate;
  logic                              beat_written;
  logic                              beat_written_slot;

  // mode-record buffers
  logic [1:0]                        mode_write_en;
  logic [MODE_ADDR_W-1:0]            mode_write_addr;
  logic [MODE_DATA_W-1:0]            mode_write_data;
  logic [1:0]                        mode_read_en;
  logic [MODE_ADDR_W-1:0]            mode_read_addr;
  logic [1:0][MODE_DATA_W-1:0]       mode_read_data;

  // cost banks
  logic [BANKS-1:0]                  form_write_en;
  logic [BANK_ADDR_W-1:0]            form_write_addr;
  logic                              form_write_half;
  logic [3:0][REC_COST_W-1:0]        form_write_cost;
  logic [BANKS-1:0]                  bank_ren;
  logic [BANKS-1:0][BANK_ADDR_W-1:0] bank_raddr;
  logic [BANKS-1:0][BANK_DATA_W-1:0] bank_rdata;
  logic [BANKS-1:0][LANES-1:0]       bank_wb_req;
  logic [BANKS-1:0][LANES-1:0]       bank_wb_grant;

  // crossbar
  logic                              read_child;
  logic [3:0]                        read_offset;
  logic                              read_group;
  logic                              read_half;
  logic [12:0][REC_COST_W-1:0]       record_cost;
  logic [3:0][COST_W-1:0]            square_cost;

  // node descriptor
  logic [LANES-1:0]                  node_valid;
  logic [NODE_W-1:0]                 node_number;
  logic                              node_slot;
  logic [1:0]                        node_size;
  logic [3:0]                        node_offset;
  logic [CTX_W-1:0]                  node_context;
  logic [3:0][CTX_W-1:0]             node_child_context;
  logic [LAMBDA_W-1:0]               node_lambda;
  logic [MASK_W-1:0]                 node_mask;
  logic [3:0]                        node_child_none;
  logic                              parent_slot;
  logic [4:0]                        parent_index;
  logic [3:0]                        child_none;
  logic [3:0][MASK_W-1:0]            masks;

  // lanes
  logic [LANES-1:0][3:0]             row_index;
  logic [LANES-1:0][9:0][RATE_W-1:0] row_rate;
  logic [LANES-1:0][3:0][3:0]        none_index;
  logic [LANES-1:0][3:0][RATE_W-1:0] none_rate;
  logic [LANES-1:0][BANKS-1:0]       lane_wb_req;
  logic [LANES-1:0][BANK_ADDR_W-1:0] lane_wb_addr;
  logic [LANES-1:0]                  lane_wb_half;
  logic [LANES-1:0][COST_W-1:0]      lane_wb_data;
  logic [LANES-1:0][BANKS-1:0]       lane_wb_grant;
  logic [LANES-1:0]                  done;
  logic [LANES-1:0][NODE_W-1:0]      done_node;
  logic [LANES-1:0]                  done_slot;
  logic [LANES-1:0][PART_W-1:0]      done_part;

  // rate table
  logic                              table_we;
  logic [RATE_ADDR_W-1:0]            table_waddr;
  logic [RATE_W-1:0]                 table_wdata;
  logic [RATE_ADDR_W-1:0]            table_raddr;
  logic [RATE_W-1:0]                 table_rdata;

  // traceback and output
  logic                              trace_slot;
  logic [NODE_W-1:0]                 trace_node;
  logic [PART_W-1:0]                 trace_part;
  logic                              item_credit;
  logic                              item_issue;
  logic                              item_valid;
  logic [ITEM_USED_W-1:0]            item_data;

  // input side
  pse_cand_in u_cand_in (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .test_en         (scan_en),
    .cand_valid      (cand_valid),
    .cand_ready      (cand_ready),
    .cand_header     (cand_header),
    .cand_data       (cand_data),
    .hold_headers    (hold_headers),
    .lane_busy_slot  (lane_busy_slot),
    .root_done       (root_done),
    .slot_release    (slot_release),
    .release_slot    (release_slot),
    .sb_start        (sb_start),
    .sb_abort        (sb_abort),
    .sb_slot         (sb_slot),
    .merging         (merging),
    .slot_lambda     (slot_lambda),
    .slot_context    (slot_context),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_number     (beat_number),
    .beat_lambda     (beat_lambda),
    .beat_distortion (beat_distortion),
    .beat_rate       (beat_rate),
    .mode_write_en   (mode_write_en),
    .mode_write_addr (mode_write_addr),
    .mode_write_data (mode_write_data),
    .busy            (busy),
    .in_flight       (in_flight),
    .shape_error     (shape_error),
    .framing_error   (framing_error),
    .dropped_beat    (dropped_beat)
  );

  pse_cost_form u_cost_form (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .test_en           (scan_en),
    .sb_abort          (sb_abort),
    .beat_valid        (beat_valid),
    .beat_slot         (beat_slot),
    .beat_number       (beat_number),
    .beat_lambda       (beat_lambda),
    .beat_distortion   (beat_distortion),
    .beat_rate         (beat_rate),
    .write_en          (form_write_en),
    .write_addr        (form_write_addr),
    .write_half        (form_write_half),
    .write_cost        (form_write_cost),
    .beat_written      (beat_written),
    .beat_written_slot (beat_written_slot)
  );

  // cost banks, record i in bank i mod 8
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    pse_cost_bank u_bank (
      .clk      (core_clk),
      .in_wen   (form_write_en[bank]),
      .in_addr  (form_write_addr),
      .in_half  (form_write_half),
      .in_data  (form_write_cost[bank % 4]),
      .lw_req   (bank_wb_req[bank]),
      .lw_addr  (lane_wb_addr),
      .lw_half  (lane_wb_half),
      .lw_data  (lane_wb_data),
      .lw_grant (bank_wb_grant[bank]),
      .ren      (bank_ren[bank]),
      .raddr    (bank_raddr[bank]),
      .rdata    (bank_rdata[bank])
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign bank_wb_req[bank][lane] = lane_wb_req[lane][bank];
      assign lane_wb_grant[lane][bank] = bank_wb_grant[bank][lane];
    end
  end

  // merge
  pse_sched u_sched (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .test_en            (scan_en),
    .sb_start           (sb_start),
    .sb_abort           (sb_abort),
    .sb_slot            (sb_slot),
    .beat_written       (beat_written),
    .beat_written_slot  (beat_written_slot),
    .slot_lambda        (slot_lambda),
    .slot_context       (slot_context),
    .mask               (masks),
    .bank_ren           (bank_ren),
    .bank_raddr         (bank_raddr),
    .read_child         (read_child),
    .read_offset        (read_offset),
    .read_group         (read_group),
    .read_half          (read_half),
    .parent_slot        (parent_slot),
    .parent_index       (parent_index),
    .child_none         (child_none),
    .node_valid         (node_valid),
    .node_number        (node_number),
    .node_slot          (node_slot),
    .node_size          (node_size),
    .node_offset        (node_offset),
    .node_context       (node_context),
    .node_child_context (node_child_context),
    .node_lambda        (node_lambda),
    .node_mask          (node_mask),
    .node_child_none    (node_child_none),
    .done               (done),
    .done_node          (done_node),
    .done_slot          (done_slot),
    .root_done          (root_done),
    .lane_busy_slot     (lane_busy_slot)
  );

  pse_cost_xbar u_cost_xbar (
    .clk         (core_clk),
    .read_child  (read_child),
    .read_offset (read_offset),
    .read_group  (read_group),
    .read_half   (read_half),
    .bank_data   (bank_rdata),
    .record_cost (record_cost),
    .square_cost (square_cost)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    pse_merge_lane u_lane (
      .clk                (core_clk),
      .rst_n              (rst_n),
      .test_en            (scan_en),
      .node_valid         (node_valid[lane]),
      .node_number        (node_number),
      .node_slot          (node_slot),
      .node_size          (node_size),
      .node_offset        (node_offset),
      .node_context       (node_context),
      .node_child_context (node_child_context),
      .node_lambda        (node_lambda),
      .node_mask          (node_mask),
      .node_child_none    (node_child_none),
      .record_cost        (record_cost),
      .square_cost        (square_cost),
      .row_index          (row_index[lane]),
      .row_rate           (row_rate[lane]),
      .none_index         (none_index[lane]),
      .none_rate          (none_rate[lane]),
      .wb_req             (lane_wb_req[lane]),
      .wb_addr            (lane_wb_addr[lane]),
      .wb_half            (lane_wb_half[lane]),
      .wb_data            (lane_wb_data[lane]),
      .wb_grant           (lane_wb_grant[lane]),
      .done               (done[lane]),
      .done_node          (done_node[lane]),
      .done_slot          (done_slot[lane]),
      .done_part          (done_part[lane])
    );
  end

  pse_sym_table u_sym_table (
    .clk        (core_clk),
    .test_en    (scan_en),
    .write_en   (table_we),
    .write_addr (table_waddr),
    .write_data (table_wdata),
    .read_addr  (table_raddr),
    .read_data  (table_rdata),
    .row_index  (row_index),
    .row_rate   (row_rate),
    .none_index (none_index),
    .none_rate  (none_rate)
  );

  pse_decision_store u_decision_store (
    .clk          (core_clk),
    .write_en     (done),
    .write_slot   (done_slot),
    .write_node   (done_node),
    .write_part   (done_part),
    .parent_slot  (parent_slot),
    .parent_index (parent_index),
    .child_none   (child_none),
    .trace_slot   (trace_slot),
    .trace_node   (trace_node),
    .trace_part   (trace_part)
  );

  // traceback and output
  for (genvar slot = 0; slot < 2; slot++) begin : g_mode
    pse_mode_buffer u_mode_buffer (
      .clk        (core_clk),
      .rst_n      (rst_n),
      .write_en   (mode_write_en[slot]),
      .write_addr (mode_write_addr),
      .write_data (mode_write_data),
      .read_en    (mode_read_en[slot]),
      .read_addr  (mode_read_addr),
      .read_data  (mode_read_data[slot])
    );
  end

  pse_traceback u_traceback (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .test_en        (scan_en),
    .root_done      (root_done),
    .trace_slot     (trace_slot),
    .trace_node     (trace_node),
    .trace_part     (trace_part),
    .mode_read_en   (mode_read_en),
    .mode_read_addr (mode_read_addr),
    .mode_read_data (mode_read_data),
    .item_credit    (item_credit),
    .item_issue     (item_issue),
    .item_valid     (item_valid),
    .item_data      (item_data)
  );

  pse_dec_out u_dec_out (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .test_en      (scan_en),
    .item_issue   (item_issue),
    .item_credit  (item_credit),
    .item_valid   (item_valid),
    .item_data    (item_data),
    .dec_valid    (dec_valid),
    .dec_ready    (dec_ready),
    .dec_data     (dec_data),
    .slot_release (slot_release),
    .release_slot (release_slot)
  );

  // register port
  pse_reg_port u_reg_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_reset_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk           (core_clk),
    .rst_n         (rst_n),
    .test_en       (scan_en),
    .merging       (merging),
    .hold_headers  (hold_headers),
    .busy          (busy),
    .in_flight     (in_flight),
    .shape_error   (shape_error),
    .framing_error (framing_error),
    .dropped_beat  (dropped_beat),
    .masks         (masks),
    .table_we      (table_we),
    .table_waddr   (table_waddr),
    .table_wdata   (table_wdata),
    .table_raddr   (table_raddr),
    .table_rdata   (table_rdata)
  );

endmodule
