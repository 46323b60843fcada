module pse_dec_out
  import pse_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     test_en,

  input  logic                     item_issue,
  output logic                     item_credit,
  input  logic                     item_valid,
  input  logic [ITEM_USED_W-1:0]   item_data,

  output logic                     dec_valid,
  input  logic                     dec_ready,
  output logic [ITEM_W-1:0]        dec_data,

  output logic                     slot_release,
  output logic                     release_slot
);

  // four entries cover the three cycles from issue to the write here and the
  // cycle to the output register, so the walk keeps one item a cycle
  localparam int DEPTH = 4;

  logic [2:0]                        credits;
  logic [2:0]                        write_ptr;
  logic [2:0]                        read_ptr;
  logic                              pop;
  logic                              out_valid;
  logic [ITEM_USED_W-1:0]            out_data;
  logic [DEPTH-1:0][ITEM_USED_W-1:0] entries;
  logic                              out_clk;

  // credits for items issued and not yet moved to the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 3'(DEPTH);
    end else begin
      credits <= credits - 3'(item_issue) + 3'(pop);
    end
  end

  assign item_credit = credits != 3'd0;

  // item fifo
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic [ITEM_USED_W-1:0] stored;

    pse_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (item_valid & write_ptr[1:0] == 2'(entry)),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= item_data;
    end

    assign entries[entry] = stored;
  end

  assign pop = write_ptr != read_ptr && (!out_valid || dec_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
    end else begin
      write_ptr <= write_ptr + 3'(item_valid);
      read_ptr <= read_ptr + 3'(pop);
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= pop | (out_valid & ~dec_ready);
    end
  end

  pse_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= entries[read_ptr[1:0]];
  end

  assign dec_valid = out_valid & rst_n;
  assign dec_data = {(ITEM_W - ITEM_USED_W)'(0), out_data};

  // slot release, superblocks leave in slot order from slot 0
  assign slot_release = dec_valid & dec_ready & out_data[ITEM_USED_W-1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_slot <= 1'b0;
    end else if (slot_release) begin
      release_slot <= ~release_slot;
    end
  end

endmodule
