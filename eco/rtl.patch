--- a/rtl/are_tracker.sv
+++ b/rtl/are_tracker.sv
@@ -417,6 +417,13 @@
     .gated_clock (status_clock)
   );
 
+  // Both counters stop at all ones, also where several events in one cycle pass it, until CLEAR[8]
+  logic [16:0] aborts_sum;
+  logic [16:0] late_sum;
+
+  assign aborts_sum = {1'b0, status_aborts} + {13'd0, abort_count};
+  assign late_sum = {1'b0, status_late} + {13'd0, late_count};
+
   always_ff @(posedge status_clock) begin
     if (rst | clear_status) begin
       status_errors <= 8'd0;
@@ -427,8 +434,8 @@
       status_abort_valid <= 1'b0;
     end else begin
       status_errors <= status_errors | error;
-      status_aborts <= status_aborts + {12'd0, abort_count};
-      status_late <= status_late + {12'd0, late_count};
+      status_aborts <= aborts_sum[16] ? 16'hFFFF : aborts_sum[15:0];
+      status_late <= late_sum[16] ? 16'hFFFF : late_sum[15:0];
       if (abort_pending != 8'd0) begin
         status_abort_mask <= abort_mask;
         status_abort_slot <= abort_slot;
