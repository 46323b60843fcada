--- a/rtl/pse.sv
+++ b/rtl/pse.sv
@@ -214,6 +214,7 @@
   for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
     pse_cost_bank u_bank (
       .clk      (core_clk),
+      .test_en  (scan_en),
       .in_wen   (form_write_en[bank]),
       .in_addr  (form_write_addr),
       .in_half  (form_write_half),
@@ -349,6 +350,7 @@
   for (genvar slot = 0; slot < 2; slot++) begin : g_mode
     pse_mode_buffer u_mode_buffer (
       .clk        (core_clk),
+      .test_en    (scan_en),
       .rst_n      (rst_n),
       .write_en   (mode_write_en[slot]),
       .write_addr (mode_write_addr),
--- a/rtl/pse_cost_bank.sv
+++ b/rtl/pse_cost_bank.sv
@@ -2,6 +2,7 @@
   import pse_pkg::*;
 (
   input  logic                               clk,
+  input  logic                               test_en,
 
   // cost formation write, wins over the lanes
   input  logic                               in_wen,
@@ -53,12 +54,30 @@
   assign write_cost = in_wen ? COST_W'(in_data) : lane_data;
   assign write_mask = write_half ? {{COST_W{1'b1}}, {COST_W{1'b0}}} : {{COST_W{1'b0}}, {COST_W{1'b1}}};
 
+  logic read_clk;
+  logic write_clk;
+
+  // each port is clocked only in a cycle that uses it
+  pse_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (ren),
+    .test_enable (test_en),
+    .gated_clk   (read_clk)
+  );
+
+  pse_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_en),
+    .test_enable (test_en),
+    .gated_clk   (write_clk)
+  );
+
   fakeregfile_128x64 u_regfile (
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (ren),
     .raddr_in  (raddr),
     .rdata_out (rdata),
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write_en),
     .waddr_in  (write_addr),
     .wdata_in  ({2{write_cost}}),
--- a/rtl/pse_mode_buffer.sv
+++ b/rtl/pse_mode_buffer.sv
@@ -2,6 +2,7 @@
   import pse_pkg::*;
 (
   input  logic                   clk,
+  input  logic                   test_en,
   input  logic                   rst_n,
   input  logic                   write_en,
   input  logic [MODE_ADDR_W-1:0] write_addr,
@@ -13,10 +14,19 @@
 
   logic [MODE_ADDR_W-1:0] address;
 
+  logic ram_clk;
+
   assign address = write_en ? write_addr : read_addr;
 
+  pse_clock_gate u_ram_gate (
+    .clk         (clk),
+    .enable      (write_en | read_en),
+    .test_enable (test_en),
+    .gated_clk   (ram_clk)
+  );
+
   fakeram7_256x256 u_ram (
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (write_en | read_en),
     .we_in   (write_en),
     .addr_in (address),
