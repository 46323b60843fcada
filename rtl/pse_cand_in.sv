module pse_cand_in
  import pse_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,

  input  logic                                cand_valid,
  output logic                                cand_ready,
  input  logic                                cand_header,
  input  logic [4*RECORD_W-1:0]               cand_data,

  input  logic                                hold_headers,
  input  logic [1:0]                          lane_busy_slot,
  input  logic [1:0]                          root_done,
  input  logic                                slot_release,
  input  logic                                release_slot,

  output logic                                sb_start,
  output logic                                sb_abort,
  output logic                                sb_slot,
  output logic [1:0]                          merging,
  output logic [1:0][LAMBDA_W-1:0]            slot_lambda,
  output logic [1:0][CTX_W*NODES-1:0]         slot_context,

  output logic                                beat_valid,
  output logic                                beat_slot,
  output logic [BEAT_W-1:0]                   beat_number,
  output logic [LAMBDA_W-1:0]                 beat_lambda,
  output logic [3:0][D_W-1:0]                 beat_distortion,
  output logic [3:0][R_W-1:0]                 beat_rate,

  output logic [1:0]                          mode_write_en,
  output logic [MODE_ADDR_W-1:0]              mode_write_addr,
  output logic [MODE_DATA_W-1:0]              mode_write_data,

  output logic                                busy,
  output logic [1:0]                          in_flight,
  output logic                                shape_error,
  output logic                                framing_error,
  output logic                                dropped_beat
);

  localparam int HEADER_W = LAMBDA_W + CTX_W * NODES;

  logic                      header_held;
  logic [HEADER_W-1:0]       header;
  logic                      receiving;
  logic [BEAT_W-1:0]         receive_beat;
  logic                      next_slot;
  logic [1:0]                slot_busy;
  logic                      fire;
  logic                      header_accept;
  logic                      record_accept;
  logic                      abort;
  logic                      admit;
  logic                      last_beat;
  logic [4*RECORD_W-1:0]     records;
  logic [1:0]                slot_admit;
  logic [1:0]                slot_abort;
  logic [1:0]                slot_free;
  logic [1:0]                slot_started;
  logic                      header_clk;
  logic [1:0]                copy_clk;
  logic                      beat_clk;

  // handshake
  assign cand_ready = rst_n & ~header_held;
  assign fire = cand_valid & cand_ready;
  assign header_accept = fire & cand_header;
  assign record_accept = fire & ~cand_header & receiving;
  assign abort = header_accept & receiving;
  assign last_beat = receive_beat == BEAT_W'(BEATS - 1);

  // admission
  assign admit = header_held & ~slot_busy[next_slot] & ~hold_headers & ~lane_busy_slot[next_slot];
  assign slot_admit = {admit & next_slot, admit & ~next_slot};
  assign slot_abort = {abort & ~next_slot, abort & next_slot};
  assign slot_free = {slot_release & release_slot, slot_release & ~release_slot};
  assign slot_started = {sb_start & ~next_slot, sb_start & next_slot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_held <= 1'b0;
    end else begin
      header_held <= header_accept | (header_held & ~admit);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receiving <= 1'b0;
    end else if (admit) begin
      receiving <= 1'b1;
    end else if (abort | (record_accept & last_beat)) begin
      receiving <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admit) begin
      receive_beat <= '0;
    end else if (record_accept) begin
      receive_beat <= receive_beat + 1'b1;
    end
  end

  // slots
  // an aborted superblock gives its slot back, so next_slot toggles on both
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_slot <= 1'b0;
    end else if (admit | abort) begin
      next_slot <= ~next_slot;
    end
  end

  // root_done still shows the slot's previous superblock until the scheduler
  // sees the start, so it is ignored in that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
      merging <= '0;
    end else begin
      slot_busy <= slot_admit | (slot_busy & ~slot_abort & ~slot_free);
      merging <= slot_admit | (merging & ~slot_abort & ~(root_done & ~slot_started));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sb_start <= 1'b0;
      sb_abort <= 1'b0;
      dropped_beat <= 1'b0;
    end else begin
      sb_start <= admit;
      sb_abort <= abort;
      dropped_beat <= fire & ~cand_header & ~receiving;
    end
  end

  // after a start next_slot has moved past the slot, after an abort it is back on it
  assign sb_slot = sb_abort ? next_slot : ~next_slot;
  assign framing_error = sb_abort;

  // header holding register
  pse_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_accept),
    .test_enable (test_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= cand_data[HEADER_W-1:0];
  end

  // header copies per slot
  for (genvar s = 0; s < 2; s++) begin : g_copy
    pse_clock_gate u_copy_gate (
      .clk         (clk),
      .enable      (slot_admit[s]),
      .test_enable (test_en),
      .gated_clk   (copy_clk[s])
    );

    logic [HEADER_W-1:0] copy;

    always_ff @(posedge copy_clk[s]) begin
      copy <= header;
    end

    assign slot_lambda[s] = copy[LAMBDA_W-1:0];
    assign slot_context[s] = copy[HEADER_W-1:LAMBDA_W];
  end

  // beat register
  pse_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (record_accept),
    .test_enable (test_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    records <= cand_data;
    beat_number <= receive_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= record_accept;
    end
  end

  // next_slot cannot move while a beat sits in the beat register, because a
  // header is taken no earlier than the edge that empties it
  assign beat_slot = ~next_slot;

  // the holding register keeps the admitted header until that same edge
  assign beat_lambda = header[LAMBDA_W-1:0];

  // record fields
  for (genvar j = 0; j < 4; j++) begin : g_record
    assign beat_distortion[j] = records[RECORD_W*j+SHAPE_W +: D_W];
    assign beat_rate[j] = records[RECORD_W*j+SHAPE_W+D_W +: R_W];
    assign mode_write_data[MODE_W*j +: MODE_W] = records[RECORD_W*j+SHAPE_W+D_W+R_W +: MODE_W];
  end

  // mode records, word = beat number
  assign mode_write_en = {beat_valid & beat_slot, beat_valid & ~beat_slot};
  assign mode_write_addr = beat_number;

  // shape check
  logic [3:0] shape_mismatch;

  for (genvar j = 0; j < 4; j++) begin : g_shape
    logic [SHAPE_W-1:0] index;
    logic [SHAPE_W-1:0] expected;

    assign index = {beat_number, 2'(j)};
    assign expected = (index < SHAPE_W'(RECORDS)) ? index : SHAPE_W'(UNUSED_SHAPE);
    assign shape_mismatch[j] = records[RECORD_W*j +: SHAPE_W] != expected;
  end

  assign shape_error = beat_valid & (|shape_mismatch);

  // status
  assign busy = header_held | (|slot_busy);
  assign in_flight = {slot_busy[1] & slot_busy[0], slot_busy[1] ^ slot_busy[0]};

endmodule
