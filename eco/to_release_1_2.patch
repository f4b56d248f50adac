diff -ruN a/rtl/yushan_reg_file.sv b/rtl/yushan_reg_file.sv
--- a/rtl/yushan_reg_file.sv
+++ b/rtl/yushan_reg_file.sv
@@ -263,20 +263,22 @@
   assign gain_wdata = {gain_wdata_hi, gain_wdata_lo};
 
   // SEGMENT AND TABLE STAGING WORDS
-  // No reset here: the words keep what software wrote through a core reset, so a push or table write
-  // that follows a reset sends those values and never zeros.
   for (genvar i = 0; i < 4; i++) begin : gen_seg_word
     logic [31:0] word;
 
     yushan_clock_gate u_seg_gate (
       .clk     (clk),
-      .enable  (executing && write_seg[i]),
+      .enable  (!rst_n || (executing && write_seg[i])),
       .scan_en (scan_en),
       .gclk    (seg_clock[i])
     );
 
     always_ff @(posedge seg_clock[i]) begin
-      word <= access_wdata;
+      if (!rst_n) begin
+        word <= '0;
+      end else begin
+        word <= access_wdata;
+      end
     end
 
     assign seg_word[i] = word;
@@ -284,24 +286,32 @@
 
   yushan_clock_gate u_gain_lo_gate (
     .clk     (clk),
-    .enable  (executing && write_gain_wdata_lo),
+    .enable  (!rst_n || (executing && write_gain_wdata_lo)),
     .scan_en (scan_en),
     .gclk    (gain_lo_clock)
   );
 
   always_ff @(posedge gain_lo_clock) begin
-    gain_wdata_lo <= access_wdata;
+    if (!rst_n) begin
+      gain_wdata_lo <= '0;
+    end else begin
+      gain_wdata_lo <= access_wdata;
+    end
   end
 
   yushan_clock_gate u_gain_hi_gate (
     .clk     (clk),
-    .enable  (executing && write_gain_wdata_hi),
+    .enable  (!rst_n || (executing && write_gain_wdata_hi)),
     .scan_en (scan_en),
     .gclk    (gain_hi_clock)
   );
 
   always_ff @(posedge gain_hi_clock) begin
-    gain_wdata_hi <= access_wdata;
+    if (!rst_n) begin
+      gain_wdata_hi <= '0;
+    end else begin
+      gain_wdata_hi <= access_wdata;
+    end
   end
 
   yushan_clock_gate u_rdata_hi_gate (
@@ -320,7 +330,9 @@
   end
 
   always_ff @(posedge clk) begin
-    if (executing && write_gain_index) begin
+    if (!rst_n) begin
+      gain_index <= '0;
+    end else if (executing && write_gain_index) begin
       gain_index <= access_wdata[7:0];
     end
   end
