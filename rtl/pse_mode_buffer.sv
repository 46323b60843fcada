module pse_mode_buffer
  import pse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   write_en,
  input  logic [MODE_ADDR_W-1:0] write_addr,
  input  logic [MODE_DATA_W-1:0] write_data,
  input  logic                   read_en,
  input  logic [MODE_ADDR_W-1:0] read_addr,
  output logic [MODE_DATA_W-1:0] read_data
);

  logic [MODE_ADDR_W-1:0] address;

  assign address = write_en ? write_addr : read_addr;

  fakeram7_256x256 u_ram (
    .clk     (clk),
    .ce_in   (write_en | read_en),
    .we_in   (write_en),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

`ifndef SYNTHESIS
  // a simulation may start from random or all-ones state, so the check acts
  // only once this domain's reset has been applied and released
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the input side writes only the slot being received and the traceback
  // reads only a slot whose node 84 is done, so the two never meet
  always @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(write_en && read_en));
    end
  end
`endif

endmodule
