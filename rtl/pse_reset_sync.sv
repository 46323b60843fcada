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

  // the bypass is a kit cell, so that synthesis cannot fold the raw reset
  // into a consensus term of the synchronised one, where it would still
  // reach the logic with scan_mode low
  logic scan_mode_n;

  INVx1_ASAP7_75t_R u_mode_inv (
    .A (scan_mode),
    .Y (scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (scan_mode),
    .A2 (rst_n_in),
    .B1 (scan_mode_n),
    .B2 (stage[1]),
    .Y  (rst_n)
  );

endmodule
