--- a/rtl/ohp_output_stage.sv
+++ b/rtl/ohp_output_stage.sv
@@ -37,6 +37,8 @@
     end
   end
 
+  // request and acknowledge read 0 at the pins while the lane is out of calendar lock, because
+  // the far end no longer makes the request that they hold
   always_ff @(posedge clk) begin
     if (rst) begin
       txs_calendar_q <= 1'b0;
@@ -45,8 +47,8 @@
       txs_locked_q <= 1'b0;
     end else begin
       txs_calendar_q <= txs_calendar;
-      txs_request_q <= txs_request;
-      txs_acknowledge_q <= txs_acknowledge;
+      txs_request_q <= txs_request && txs_locked;
+      txs_acknowledge_q <= txs_acknowledge && txs_locked;
       txs_locked_q <= txs_locked;
     end
   end
