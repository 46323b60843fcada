diff -ruN a/rtl/pse.sv b/rtl/pse.sv
--- a/rtl/pse.sv
+++ b/rtl/pse.sv
@@ -411,6 +411,7 @@
     .shape_error   (shape_error),
     .framing_error (framing_error),
     .dropped_beat  (dropped_beat),
+    .sb_done       (slot_release),
     .masks         (masks),
     .table_we      (table_we),
     .table_waddr   (table_waddr),
diff -ruN a/rtl/pse_reg_port.sv b/rtl/pse_reg_port.sv
--- a/rtl/pse_reg_port.sv
+++ b/rtl/pse_reg_port.sv
@@ -24,6 +24,7 @@
   input  logic                         shape_error,
   input  logic                         framing_error,
   input  logic                         dropped_beat,
+  input  logic                         sb_done,
 
   output logic [3:0][MASK_W-1:0]       masks,
 
@@ -34,9 +35,9 @@
   input  logic [RATE_W-1:0]            table_rdata
 );
 
-  // no field is wider than a rate on write or than STATUS on read
+  // no field is wider than a rate on write; STATUS is the widest read
   localparam int WRITE_W = RATE_W;
-  localparam int READ_W = 16;
+  localparam int READ_W = REG_DATA_W;
   localparam int PAYLOAD_W = 1 + REG_ADDR_W + WRITE_W;
 
   logic                     request;
@@ -69,6 +70,7 @@
   logic                     shape_sticky;
   logic                     framing_sticky;
   logic [7:0]               dropped_count;
+  logic [15:0]              done_count;
   logic                     payload_clk;
   logic                     rdata_clk;
   logic                     copy_clk;
@@ -131,7 +133,7 @@
     rdata <= core_rdata;
   end
 
-  assign reg_rdata = {(REG_DATA_W - READ_W)'(0), rdata};
+  assign reg_rdata = rdata;
 
   // core side
   pse_sync #(
@@ -231,7 +233,17 @@
     end
   end
 
-  assign status = {dropped_count, 3'd0, framing_sticky, shape_sticky, in_flight, busy};
+  // completed superblocks, modulo 65,536; a completion in the cycle of a
+  // clear is kept, so the count then reads 1
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      done_count <= '0;
+    end else begin
+      done_count <= (clear ? 16'd0 : done_count) + 16'(sb_done);
+    end
+  end
+
+  assign status = {done_count, dropped_count, 3'd0, framing_sticky, shape_sticky, in_flight, busy};
 
   // read data, held while the acknowledge crosses
   always_comb begin
