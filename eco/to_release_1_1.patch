diff -ruN a/rtl/yushan_clear_sync.sv b/rtl/yushan_clear_sync.sv
--- a/rtl/yushan_clear_sync.sv
+++ b/rtl/yushan_clear_sync.sv
@@ -1,42 +0,0 @@
-// Three-flop synchronizer for one level signal whose first stage alone is cleared by another domain's reset.
-module yushan_clear_sync (
-  input  logic clk,
-  input  logic clear_n,         // the other domain's raw reset, asynchronous
-  input  logic d,
-  output logic q
-);
-
-  logic first_n;
-  logic second;
-  logic third_n;
-
-  // Only the first stage takes the clear. Its fall comes at any time in
-  // this clock's cycle, so two clean stages resynchronize it before any
-  // logic sees it. The first stage holds the inverted value.
-  DFFASRHQNx1_ASAP7_75t_R u_first (
-    .CLK    (clk),
-    .D      (d),
-    .RESETN (clear_n),
-    .SETN   (1'b1),
-    .QN     (first_n)
-  );
-
-  DFFASRHQNx1_ASAP7_75t_R u_second (
-    .CLK    (clk),
-    .D      (first_n),
-    .RESETN (1'b1),
-    .SETN   (1'b1),
-    .QN     (second)
-  );
-
-  DFFASRHQNx1_ASAP7_75t_R u_third (
-    .CLK    (clk),
-    .D      (second),
-    .RESETN (1'b1),
-    .SETN   (1'b1),
-    .QN     (third_n)
-  );
-
-  assign q = !third_n;
-
-endmodule
diff -ruN a/rtl/yushan_dds.sv b/rtl/yushan_dds.sv
--- a/rtl/yushan_dds.sv
+++ b/rtl/yushan_dds.sv
@@ -29,8 +29,6 @@
   logic                 reg_file_rst_n;
   logic                 output_rst_n;
   logic                 reg_reset_sync_n;
-  logic                 reg_reset_root_n;
-  logic                 reg_port_rst_n;
 
   // CHAIN
   logic [SUM_BITS-1:0]  chain_sum [TILES+1];
@@ -99,15 +97,6 @@
     output_rst_n <= core_reset_root_n;
   end
 
-  // REGISTER RESET TREE
-  // Two register stages after the synchronizer, as in the core, so that the
-  // port's registers take the assertion on a reg_clk edge from a settled
-  // register.
-  always_ff @(posedge reg_clk) begin
-    reg_reset_root_n <= reg_reset_sync_n;
-    reg_port_rst_n <= reg_reset_root_n;
-  end
-
   // SYNC INPUT
   // sync_in is timed to core_clk at the pin, so it is registered without a synchronizer
   always_ff @(posedge core_clk) begin
@@ -335,7 +324,7 @@
   // REGISTER PORT
   yushan_reg_port u_reg_port (
     .clk            (reg_clk),
-    .rst_n          (reg_port_rst_n),
+    .rst_n          (reg_reset_sync_n),
     .core_rst_raw_n (core_rst_n),
     .reg_req        (reg_req),
     .reg_we         (reg_we),
@@ -388,6 +377,7 @@
   yushan_output_stage u_output_stage (
     .clk         (core_clk),
     .rst_n       (output_rst_n),
+    .reset_now_n (core_reset_sync_n),
     .sync_pulse  (sync_pulse),
     .inject_half (inject_half),
     .inject_run  (inject_run),
diff -ruN a/rtl/yushan_output_stage.sv b/rtl/yushan_output_stage.sv
--- a/rtl/yushan_output_stage.sv
+++ b/rtl/yushan_output_stage.sv
@@ -4,6 +4,7 @@
 (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                reset_now_n,      // core reset, asserted without delay
 
   // INJECTION SIDE
   input  logic                sync_pulse,
@@ -150,6 +151,8 @@
     end
   end
 
-  assign dac_valid = valid_out;
+  // rst_n arrives three cycles after the reset through its pipeline, so the
+  // synchronizer output masks the valid from the first moment of a reset
+  assign dac_valid = valid_out && reset_now_n;
 
 endmodule
diff -ruN a/rtl/yushan_reg_file.sv b/rtl/yushan_reg_file.sv
--- a/rtl/yushan_reg_file.sv
+++ b/rtl/yushan_reg_file.sv
@@ -5,7 +5,7 @@
   input  logic          clk,
   input  logic          rst_n,            // core reset, synchronous
   input  logic          scan_en,
-  input  logic          reg_rst_raw_n,    // register reset pin, clears the register ready synchronizer's first stage
+  input  logic          reg_rst_raw_n,    // register reset pin, clears the register ready synchronizer
 
   // CROSSING FROM THE REGISTER PORT
   input  logic          cross_req,
@@ -130,8 +130,8 @@
     .q       (request_seen)
   );
 
-  // A register reset clears the first stage at once, so the core never takes a request raised before it
-  yushan_clear_sync u_reg_ready_sync (
+  // A register reset clears this at once, so the core never takes a request raised before it
+  yushan_sync u_reg_ready_sync (
     .clk     (clk),
     .clear_n (reg_rst_raw_n),
     .d       (reg_alive),
diff -ruN a/rtl/yushan_reg_port.sv b/rtl/yushan_reg_port.sv
--- a/rtl/yushan_reg_port.sv
+++ b/rtl/yushan_reg_port.sv
@@ -1,8 +1,8 @@
 // Register port on reg_clk: takes host accesses and passes them to the core by a four-phase handshake.
 module yushan_reg_port (
   input  logic        clk,
-  input  logic        rst_n,            // register reset, synchronous
-  input  logic        core_rst_raw_n,   // core reset pin, clears the core ready synchronizer's first stage
+  input  logic        rst_n,            // synchronized register reset
+  input  logic        core_rst_raw_n,   // core reset pin, clears the core ready synchronizer
 
   // HOST
   input  logic        reg_req,
@@ -36,8 +36,8 @@
     .q       (ack_seen)
   );
 
-  // A core reset clears the first stage at once, so even a short one withdraws the access
-  yushan_clear_sync u_core_ready_sync (
+  // A core reset clears this at once, so even a short one withdraws the access
+  yushan_sync u_core_ready_sync (
     .clk     (clk),
     .clear_n (core_rst_raw_n),
     .d       (core_alive),
@@ -69,10 +69,9 @@
     end
   end
 
-  // The acknowledge comes straight from its register, so it changes only on
-  // a reg_clk edge. After a core reset the host still holds its request,
-  // and the port sends it again.
-  assign reg_ack = ack_pulse;
+  // A reset of either domain hides the acknowledge at once. After a core
+  // reset the host still holds its request, and the port sends it again.
+  assign reg_ack = ack_pulse && core_ready && rst_n;
 
   // HELD REQUEST
   always_ff @(posedge clk) begin
