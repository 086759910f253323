--- a/rtl/arbiter.v
+++ b/rtl/arbiter.v
@@ -226,7 +226,8 @@
   end
 
   // Count windows, reports and drops. A drop is counted a cycle late, which
-  // is still before the flush reaches the window-end report.
+  // is still before the flush reaches the window-end report. DROP_COUNT holds
+  // at 0xFFFF until a core reset, and the window and report counts wrap.
   always @(posedge clk) begin
     if (reset) begin
       window_count <= 16'd0;
@@ -239,7 +240,7 @@
       if (flush_entry) begin
         report_count <= report_count + 16'd1;
       end
-      if (dropped_q) begin
+      if (dropped_q && drop_count != 16'hffff) begin
         drop_count <= drop_count + 16'd1;
       end
     end
--- a/rtl/tone_ingress.v
+++ b/rtl/tone_ingress.v
@@ -206,7 +206,10 @@
       beat_valid_q <= cell_hot & {6{steer}};
       restart_q <= cell_hot & {6{steer & first & start}};
       transform_start_q <= (state_q == CLOSING) & ~(|hop_busy);
-      discard_count_q <= discard_count_q + {15'd0, discard};
+      // Hold the discard count at 0xFFFF until a core reset
+      if (discard && discard_count_q != 16'hffff) begin
+        discard_count_q <= discard_count_q + 16'd1;
+      end
       tone_ready_q <= ~(|hop_sweeping) & (idle | window_open) & ~close & (count_next != 2'd2);
     end
   end
