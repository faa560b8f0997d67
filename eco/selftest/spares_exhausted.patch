--- a/rtl/peak_out.sv
+++ b/rtl/peak_out.sv
@@ -138,7 +138,9 @@
     if (merge) begin
       record = {p0_frame, merged_entered, merged_dropped, merged_frames, 5'd0, 1'b1, merged_flags};
     end else if (p0_end_of_frame) begin
-      record = {p0_frame, entered, dropped, 8'd1, 5'd0, dropped != 16'd0, p0_flags};
+      record = {p0_frame, entered, dropped, 8'd1, 4'd0,
+                ^{p0_frame, p0_x_position, p0_y_position, p0_score, entered, dropped, newest_entered, newest_dropped},
+                dropped != 16'd0, p0_flags};
     end else begin
       record = {p0_frame, p0_x_position, p0_y_position, p0_score};
     end
