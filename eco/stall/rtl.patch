diff -ruN a/rtl/pse.sv b/rtl/pse.sv
--- a/rtl/pse.sv
+++ b/rtl/pse.sv
@@ -412,6 +412,8 @@
     .framing_error (framing_error),
     .dropped_beat  (dropped_beat),
     .sb_done       (slot_release),
+    .dec_valid     (dec_valid),
+    .dec_ready     (dec_ready),
     .masks         (masks),
     .table_we      (table_we),
     .table_waddr   (table_waddr),
diff -ruN a/rtl/pse_reg_port.sv b/rtl/pse_reg_port.sv
--- a/rtl/pse_reg_port.sv
+++ b/rtl/pse_reg_port.sv
@@ -25,6 +25,8 @@
   input  logic                         framing_error,
   input  logic                         dropped_beat,
   input  logic                         sb_done,
+  input  logic                         dec_valid,
+  input  logic                         dec_ready,
 
   output logic [3:0][MASK_W-1:0]       masks,
 
@@ -69,6 +71,7 @@
   logic                     clear;
   logic                     shape_sticky;
   logic                     framing_sticky;
+  logic                     stall_sticky;
   logic [7:0]               dropped_count;
   logic [15:0]              done_count;
   logic                     payload_clk;
@@ -221,10 +224,12 @@
     if (!rst_n) begin
       shape_sticky <= 1'b0;
       framing_sticky <= 1'b0;
+      stall_sticky <= 1'b0;
       dropped_count <= '0;
     end else begin
       shape_sticky <= shape_error | (shape_sticky & ~clear);
       framing_sticky <= framing_error | (framing_sticky & ~clear);
+      stall_sticky <= (dec_valid & ~dec_ready) | (stall_sticky & ~clear);
       if (clear) begin
         dropped_count <= {7'd0, dropped_beat};
       end else if (dropped_beat && dropped_count != 8'hFF) begin
@@ -243,7 +248,7 @@
     end
   end
 
-  assign status = {done_count, dropped_count, 3'd0, framing_sticky, shape_sticky, in_flight, busy};
+  assign status = {done_count, dropped_count, 2'd0, stall_sticky, framing_sticky, shape_sticky, in_flight, busy};
 
   // read data, held while the acknowledge crosses
   always_comb begin
