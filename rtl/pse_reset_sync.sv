module pse_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n
);

  logic [1:0] sync;
  logic [1:0] stage;

  // the only asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      sync <= 2'b00;
    end else begin
      sync <= {sync[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    stage <= {stage[0], sync[1]};
  end

  assign rst_n = scan_mode ? rst_n_in : stage[1];

endmodule
