diff -ruN a/rtl/yushan_sched_sequencer.sv b/rtl/yushan_sched_sequencer.sv
--- a/rtl/yushan_sched_sequencer.sv
+++ b/rtl/yushan_sched_sequencer.sv
@@ -265,14 +265,11 @@
     assign mark[k * MARK_BANK +: MARK_BANK] = bank;
   end
 
-  // STAGING BUSY
-  // The take and set_valid cover the two cycles between the queue level's fall and the mark, so that
-  // STATUS shows a taken segment in every cycle until its APPLY.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       staging_busy <= 1'b0;
     end else begin
-      staging_busy <= (mark != '0) || set_valid || take_stage;
+      staging_busy <= mark != '0;
     end
   end
 
