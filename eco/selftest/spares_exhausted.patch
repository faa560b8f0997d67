diff -ru a/rtl/peak_out.sv b/rtl/peak_out.sv
--- a/rtl/peak_out.sv
+++ b/rtl/peak_out.sv
@@ -135,7 +135,9 @@
     if (merge) begin
       record = {p0_frame, merged_entered, merged_dropped, merged_frames, 6'd0, merged_flags};
     end else if (p0_end_of_frame) begin
-      record = {p0_frame, entered, dropped, 8'd1, 6'd0, p0_flags};
+      record = {p0_frame, entered, dropped, 8'd1, 5'd0,
+                ^{p0_frame, p0_x_position, p0_y_position, p0_score, entered, dropped, newest_entered, newest_dropped},
+                p0_flags};
     end else begin
       record = {p0_frame, p0_x_position, p0_y_position, p0_score};
     end
