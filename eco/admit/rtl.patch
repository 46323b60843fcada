--- a/rtl/pse_reg_port.sv
+++ b/rtl/pse_reg_port.sv
@@ -53,6 +53,9 @@
   logic                     core_busy_sync;
   logic                     core_ack_sync;
   logic                     req_sync;
+  logic                     table_write;
+  logic                     table_wait;
+  logic                     table_wait_sync;
   logic                     take;
   logic                     capture;
   logic                     core_take;
@@ -143,6 +146,21 @@
 
   assign reg_ack = cfg_ack & cfg_rst_n;
 
+  // a RATE or MASK write that is requested and not yet passed to the core
+  // side holds headers from here, also while an earlier request (a repeat
+  // after a core reset, or one that a cfg reset left in the core side) is
+  // being finished; the level falls one cfg_clk edge after the write's own
+  // request level has risen, so the core side sees that level first. It is
+  // not reset, so a write raised while the cfg side is still leaving reset
+  // holds headers too
+  assign table_write = reg_req & reg_we &
+                       ((reg_addr < REG_ADDR_W'(RATE_ENTRIES)) |
+                        (reg_addr[REG_ADDR_W-1:2] == ADDR_MASK_BASE[REG_ADDR_W-1:2]));
+
+  always_ff @(posedge cfg_clk) begin
+    table_wait <= table_write & ~(cfg_req & ~repeat_pending);
+  end
+
   // payload and read data, never reset
   pse_clock_gate u_payload_gate (
     .clk         (cfg_clk),
@@ -177,12 +195,20 @@
     .data_out (req_sync)
   );
 
+  pse_sync #(
+    .WIDTH (1)
+  ) u_table_wait_sync (
+    .clk      (clk),
+    .data_in  (table_wait),
+    .data_out (table_wait_sync)
+  );
+
   // the request synchroniser is not reset, so a request pending across a
   // core reset is taken again once the reset is left
   assign core_take = ~core_busy & req_sync;
   assign held = copy_we & (is_rate | is_mask) & (|merging);
   assign perform = core_busy & ~core_ack & ~held;
-  assign hold_headers = (core_busy & ~core_ack) | core_take;
+  assign hold_headers = (core_busy & ~core_ack) | core_take | table_wait_sync;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
