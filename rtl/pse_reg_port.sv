module pse_reg_port
  import pse_pkg::*;
(
  input  logic                         cfg_clk,
  input  logic                         cfg_rst_n,
  input  logic                         reg_req,
  input  logic                         reg_we,
  input  logic [REG_ADDR_W-1:0]        reg_addr,
  // write data above the rate field is never stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REG_DATA_W-1:0]        reg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                         reg_ack,
  output logic [REG_DATA_W-1:0]        reg_rdata,

  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_en,

  input  logic [1:0]                   merging,
  output logic                         hold_headers,
  input  logic                         busy,
  input  logic [1:0]                   in_flight,
  input  logic                         shape_error,
  input  logic                         framing_error,
  input  logic                         dropped_beat,

  output logic [3:0][MASK_W-1:0]       masks,

  output logic                         table_we,
  output logic [RATE_ADDR_W-1:0]       table_waddr,
  output logic [RATE_W-1:0]            table_wdata,
  output logic [RATE_ADDR_W-1:0]       table_raddr,
  input  logic [RATE_W-1:0]            table_rdata
);

  // no field is wider than a rate on write or than STATUS on read
  localparam int WRITE_W = RATE_W;
  localparam int READ_W = 16;
  localparam int PAYLOAD_W = 1 + REG_ADDR_W + WRITE_W;

  logic                     request;
  logic                     cfg_req;
  logic                     cfg_ack;
  logic                     core_busy;
  logic                     core_ack;
  logic                     core_busy_sync;
  logic                     core_ack_sync;
  logic                     req_sync;
  logic                     take;
  logic                     capture;
  logic                     core_take;
  logic                     held;
  logic                     perform;
  logic [PAYLOAD_W-1:0]     payload;
  logic [PAYLOAD_W-1:0]     copy;
  logic                     copy_we;
  logic [REG_ADDR_W-1:0]    copy_addr;
  logic [WRITE_W-1:0]       copy_wdata;
  logic [READ_W-1:0]        rdata;
  logic [READ_W-1:0]        core_rdata;
  logic [READ_W-1:0]        read_value;
  logic [READ_W-1:0]        status;
  logic                     is_rate;
  logic                     is_mask;
  logic                     is_status;
  logic                     is_clear;
  logic                     clear;
  logic                     shape_sticky;
  logic                     framing_sticky;
  logic [7:0]               dropped_count;
  logic                     payload_clk;
  logic                     rdata_clk;
  logic                     copy_clk;
  logic                     core_rdata_clk;

  // cfg side
  always_ff @(posedge cfg_clk) begin
    request <= reg_req;
  end

  pse_sync #(
    .WIDTH (2)
  ) u_core_state_sync (
    .clk      (cfg_clk),
    .data_in  ({core_busy, core_ack}),
    .data_out ({core_busy_sync, core_ack_sync})
  );

  // a new request also waits for the acknowledge level, because the two
  // levels fall together and can be seen one cycle apart
  assign take = request & ~cfg_req & ~cfg_ack & ~core_busy_sync & ~core_ack_sync;
  assign capture = cfg_req & ~cfg_ack & core_ack_sync;

  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      cfg_req <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      case ({cfg_req, cfg_ack})
        2'b00: cfg_req <= take;
        2'b10: cfg_ack <= core_ack_sync;
        2'b11: cfg_req <= request;
        2'b01: cfg_ack <= core_ack_sync;
      endcase
    end
  end

  assign reg_ack = cfg_ack & cfg_rst_n;

  // payload and read data, never reset
  pse_clock_gate u_payload_gate (
    .clk         (cfg_clk),
    .enable      (take),
    .test_enable (test_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    payload <= {reg_we, reg_addr, reg_wdata[WRITE_W-1:0]};
  end

  pse_clock_gate u_rdata_gate (
    .clk         (cfg_clk),
    .enable      (capture),
    .test_enable (test_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata <= core_rdata;
  end

  assign reg_rdata = {(REG_DATA_W - READ_W)'(0), rdata};

  // core side
  pse_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .data_in  (cfg_req),
    .data_out (req_sync)
  );

  // the request synchroniser is not reset, so a request pending across a
  // core reset is taken again once the reset is left
  assign core_take = ~core_busy & req_sync;
  assign held = copy_we & (is_rate | is_mask) & (|merging);
  assign perform = core_busy & ~core_ack & ~held;
  assign hold_headers = (core_busy & ~core_ack) | core_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_busy <= 1'b0;
      core_ack <= 1'b0;
    end else if (!core_busy) begin
      core_busy <= req_sync;
    end else if (!core_ack) begin
      core_ack <= ~held;
    end else begin
      core_busy <= req_sync;
      core_ack <= req_sync;
    end
  end

  pse_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (core_take),
    .test_enable (test_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= payload;
  end

  assign {copy_we, copy_addr, copy_wdata} = copy;

  // address decode
  assign is_rate = copy_addr < REG_ADDR_W'(RATE_ENTRIES);
  assign is_mask = copy_addr[REG_ADDR_W-1:2] == ADDR_MASK_BASE[REG_ADDR_W-1:2];
  assign is_status = copy_addr == ADDR_STATUS;
  assign is_clear = copy_addr == ADDR_CLEAR;

  // rate table
  assign table_we = rst_n & perform & copy_we & is_rate;
  assign table_waddr = copy_addr[RATE_ADDR_W-1:0];
  assign table_wdata = copy_wdata;
  assign table_raddr = copy_addr[RATE_ADDR_W-1:0];

  // enable masks, one gate per size
  for (genvar size = 0; size < 4; size++) begin : g_mask
    logic mask_clk;
    logic [MASK_W-1:0] mask;

    pse_clock_gate u_mask_gate (
      .clk         (clk),
      .enable      ((perform & copy_we & is_mask & copy_addr[1:0] == 2'(size)) | ~rst_n),
      .test_enable (test_en),
      .gated_clk   (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      if (!rst_n) begin
        mask <= '1;
      end else begin
        mask <= copy_wdata[MASK_W-1:0];
      end
    end

    assign masks[size] = mask;
  end

  // status
  assign clear = perform & copy_we & is_clear;

  // an event in the cycle of a clear is kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shape_sticky <= 1'b0;
      framing_sticky <= 1'b0;
      dropped_count <= '0;
    end else begin
      shape_sticky <= shape_error | (shape_sticky & ~clear);
      framing_sticky <= framing_error | (framing_sticky & ~clear);
      if (clear) begin
        dropped_count <= {7'd0, dropped_beat};
      end else if (dropped_beat && dropped_count != 8'hFF) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  assign status = {dropped_count, 3'd0, framing_sticky, shape_sticky, in_flight, busy};

  // read data, held while the acknowledge crosses
  always_comb begin
    read_value = '0;
    if (is_rate) begin
      read_value[RATE_W-1:0] = table_rdata;
    end else if (is_mask) begin
      read_value[MASK_W-1:0] = masks[copy_addr[1:0]];
    end else if (is_status) begin
      read_value = status;
    end
  end

  pse_clock_gate u_core_rdata_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (test_en),
    .gated_clk   (core_rdata_clk)
  );

  always_ff @(posedge core_rdata_clk) begin
    core_rdata <= read_value;
  end

endmodule
