diff -ruN a/rtl/limmat_rop.sv b/rtl/limmat_rop.sv
--- a/rtl/limmat_rop.sv
+++ b/rtl/limmat_rop.sv
@@ -101,6 +101,7 @@
     .status_axi_error(status_axi_error),
     .status_stray_count(status_stray_count),
     .clk(clk),
+    .rst_n(rst_n),
     .rst(rst),
     .scan_en(scan_en),
     .pending(pending),
diff -ruN a/rtl/rop_state_cdc.sv b/rtl/rop_state_cdc.sv
--- a/rtl/rop_state_cdc.sv
+++ b/rtl/rop_state_cdc.sv
@@ -2,8 +2,10 @@
 // The fabric side copies the register set into a held word and raises req.
 // The core side takes the held word into the pending copy when the
 // synchronized req rises and answers with ack, and the fabric drops req when
-// it sees ack. Status bits return through synchronizers, the stray count as
-// Gray code.
+// it sees ack. The core reset restarts both halves of the handshake and the
+// fabric reset neither, so that no reset cuts a request short at any clock
+// ratio. Status bits return through synchronizers, the stray count as Gray
+// code.
 module rop_state_cdc
   import rop_pkg::*;
 (
@@ -16,6 +18,7 @@
   output logic [7:0] status_stray_count,
 
   input  logic       clk,
+  input  logic       rst_n,
   input  logic       rst,
   input  logic       scan_en,
   output state_t     pending,
@@ -40,16 +43,32 @@
 
   assign hrst = !ahb_hresetn;
 
+  // Core reset on hclk
+  // The fabric half of the handshake follows rst_n, not ahb_hresetn. rst_n is
+  // held low for at least four hclk cycles, so req has dropped before the core
+  // half is released.
+  logic core_released;
+  logic handshake_rst;
+
+  rop_sync2 #(.RESET_VALUE(1'b0)) core_reset_sync (
+    .clk (hclk),
+    .rst (1'b0),
+    .d   (rst_n),
+    .q   (core_released)
+  );
+
+  assign handshake_rst = !core_released;
+
   // Fabric side synchronizers
   logic ack_seen;
   logic [7:0] stray_gray;
   logic [7:0] stray_gray_seen;
 
-  // The ack synchronizer resets to 1, so after a fabric reset the first req
+  // The ack synchronizer resets to 1, so after a core reset the first req
   // waits until the core has dropped an ack left from before the reset.
   rop_sync2 #(.RESET_VALUE(1'b1)) ack_sync (
     .clk (hclk),
-    .rst (hrst),
+    .rst (handshake_rst),
     .d   (ack),
     .q   (ack_seen)
   );
@@ -88,22 +107,24 @@
   logic   held_clk;
   state_t held;
 
-  assign send = (dirty || !status_has_state) && !req && !ack_seen;
+  assign send = !hrst && !handshake_rst && (dirty || !status_has_state) && !req && !ack_seen;
 
   always_ff @(posedge hclk) begin
-    if (hrst) begin
+    if (hrst)
+      dirty <= 1'b0;
+    else if (state_write)
+      dirty <= 1'b1;
+    else if (send)
       dirty <= 1'b0;
+  end
+
+  always_ff @(posedge hclk) begin
+    if (handshake_rst)
+      req <= 1'b0;
+    else if (send)
+      req <= 1'b1;
+    else if (ack_seen)
       req <= 1'b0;
-    end else begin
-      if (state_write)
-        dirty <= 1'b1;
-      else if (send)
-        dirty <= 1'b0;
-      if (send)
-        req <= 1'b1;
-      else if (ack_seen)
-        req <= 1'b0;
-    end
   end
 
   rop_clock_gate held_gate (
@@ -157,6 +178,14 @@
       pending <= held;
   end
 
+  // Handshake checks
+  // The first is the state crossing model's invariant, sampled on hclk: the
+  // held word never loads while the core side may take it.
+  a_load_while_sampled: assert property (@(posedge hclk)
+    !(send && !rst && req_seen && !ack));
+  a_capture_while_requested: assert property (@(posedge clk) disable iff (rst)
+    capture |-> req);
+
   // Stray count to Gray code
   always_ff @(posedge clk) begin
     if (rst)
