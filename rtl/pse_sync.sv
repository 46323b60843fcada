module pse_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] meta;

  // no reset on a synchroniser
  always_ff @(posedge clk) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
