module pse_sym_table
  import pse_pkg::*;
(
  input  logic                                clk,
  input  logic                                test_en,

  // write from the register unit, never in reset
  input  logic                                write_en,
  input  logic [RATE_ADDR_W-1:0]              write_addr,
  input  logic [RATE_W-1:0]                   write_data,

  // register read
  input  logic [RATE_ADDR_W-1:0]              read_addr,
  output logic [RATE_W-1:0]                   read_data,

  // lane reads, row = 4 x size code + context
  input  logic [LANES-1:0][3:0]               row_index,
  output logic [LANES-1:0][9:0][RATE_W-1:0]   row_rate,
  input  logic [LANES-1:0][3:0][3:0]          none_index,
  output logic [LANES-1:0][3:0][RATE_W-1:0]   none_rate
);

  localparam int ROWS = RATE_ENTRIES / 10;

  logic [ROWS-1:0][9:0][RATE_W-1:0] rate;

  // one gate per entry, open only for its own write
  for (genvar row = 0; row < ROWS; row++) begin : g_row
    for (genvar part = 0; part < 10; part++) begin : g_entry
      logic              entry_clk;
      logic [RATE_W-1:0] entry;

      pse_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_en && write_addr == RATE_ADDR_W'(10 * row + part)),
        .test_enable (test_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign rate[row][part] = entry;
    end
  end

  always_comb begin
    read_data = '0;
    for (int entry = 0; entry < RATE_ENTRIES; entry++) begin
      if (read_addr == RATE_ADDR_W'(entry)) begin
        read_data = rate[entry / 10][entry % 10];
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign row_rate[lane] = rate[row_index[lane]];

    for (genvar child = 0; child < 4; child++) begin : g_none
      assign none_rate[lane][child] = rate[none_index[lane][child]][PART_NONE];
    end
  end

endmodule
