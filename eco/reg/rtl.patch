--- a/rtl/pse.sv
+++ b/rtl/pse.sv
@@ -49,6 +49,19 @@
     .rst_n     (cfg_reset_n)
   );
 
+  // the core reset as the register port's cfg side sees it, one stage after
+  // the synchroniser so that an acknowledge crossing at the reset is dropped
+  logic core_up;
+
+  pse_reset_sync #(
+    .STAGES (1)
+  ) u_core_reset_cfg (
+    .clk       (cfg_clk),
+    .rst_n_in  (core_rst_n),
+    .scan_mode (scan_mode),
+    .rst_n     (core_up)
+  );
+
   assign scan_out = '0;
 
   // superblock control
@@ -397,6 +410,7 @@
   pse_reg_port u_reg_port (
     .cfg_clk       (cfg_clk),
     .cfg_rst_n     (cfg_reset_n),
+    .core_up       (core_up),
     .reg_req       (reg_req),
     .reg_we        (reg_we),
     .reg_addr      (reg_addr),
--- a/rtl/pse_reg_port.sv
+++ b/rtl/pse_reg_port.sv
@@ -3,6 +3,7 @@
 (
   input  logic                         cfg_clk,
   input  logic                         cfg_rst_n,
+  input  logic                         core_up,
   input  logic                         reg_req,
   input  logic                         reg_we,
   input  logic [REG_ADDR_W-1:0]        reg_addr,
@@ -45,6 +46,8 @@
   logic                     request;
   logic                     cfg_req;
   logic                     cfg_ack;
+  logic                     repeat_pending;
+  logic                     core_done;
   logic                     core_busy;
   logic                     core_ack;
   logic                     core_busy_sync;
@@ -95,17 +98,44 @@
   // a new request also waits for the acknowledge level, because the two
   // levels fall together and can be seen one cycle apart
   assign take = request & ~cfg_req & ~cfg_ack & ~core_busy_sync & ~core_ack_sync;
-  assign capture = cfg_req & ~cfg_ack & core_ack_sync;
 
+  // core_up falls at the second cfg_clk edge after core_rst_n falls, before
+  // the core's acknowledge can have been cleared and synchronised, so an
+  // acknowledge is taken only while the core is seen out of reset
+  assign core_done = core_ack_sync & core_up;
+  assign capture = cfg_req & ~cfg_ack & ~repeat_pending & core_done;
+
+  // a request that a core reset met after its acknowledge, with reg_req
+  // still high, is repeated by the core side once the reset ends; cfg_req
+  // stays high for it even when the requester releases during the reset
   always_ff @(posedge cfg_clk) begin
     if (!cfg_rst_n) begin
       cfg_req <= 1'b0;
       cfg_ack <= 1'b0;
+      repeat_pending <= 1'b0;
     end else begin
       case ({cfg_req, cfg_ack})
         2'b00: cfg_req <= take;
-        2'b10: cfg_ack <= core_ack_sync;
-        2'b11: cfg_req <= request;
+        2'b10: begin
+          if (core_done && repeat_pending) begin
+            cfg_req <= 1'b0;
+            repeat_pending <= 1'b0;
+          end else begin
+            cfg_ack <= core_done;
+          end
+        end
+        2'b11: begin
+          if (!core_up && request) begin
+            repeat_pending <= 1'b1;
+          end else if (core_done) begin
+            repeat_pending <= 1'b0;
+          end
+          if (!request && repeat_pending && !core_done) begin
+            cfg_ack <= 1'b0;
+          end else if (!request) begin
+            cfg_req <= 1'b0;
+          end
+        end
         2'b01: cfg_ack <= core_ack_sync;
       endcase
     end
--- a/rtl/pse_reset_sync.sv
+++ b/rtl/pse_reset_sync.sv
@@ -1,4 +1,6 @@
-module pse_reset_sync (
+module pse_reset_sync #(
+  parameter int STAGES = 2
+) (
   input  logic clk,
   input  logic rst_n_in,
   input  logic scan_mode,
@@ -6,7 +8,7 @@
 );
 
   logic [1:0] sync;
-  logic [1:0] stage;
+  logic [STAGES-1:0] stage;
 
   // the only asynchronous clear in the design
   always_ff @(posedge clk or negedge rst_n_in) begin
@@ -17,8 +19,14 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    stage <= {stage[0], sync[1]};
+  if (STAGES == 1) begin : g_one_stage
+    always_ff @(posedge clk) begin
+      stage <= sync[1];
+    end
+  end else begin : g_stages
+    always_ff @(posedge clk) begin
+      stage <= {stage[STAGES-2:0], sync[1]};
+    end
   end
 
   // the bypass is a kit cell, so that synthesis cannot fold the raw reset
@@ -35,7 +43,7 @@
     .A1 (scan_mode),
     .A2 (rst_n_in),
     .B1 (scan_mode_n),
-    .B2 (stage[1]),
+    .B2 (stage[STAGES-1]),
     .Y  (rst_n)
   );
 
