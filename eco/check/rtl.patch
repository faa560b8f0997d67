--- a/rtl/peak_out.sv
+++ b/rtl/peak_out.sv
@@ -132,13 +132,14 @@
   assign merged_flags   = newest_flags | p0_flags;
 
   // Bit 2 of an end-of-frame record, LOSS, is set when the record counts
-  // dropped peaks or stands for more than one frame. A merged record
-  // stands for at least two frames, so its LOSS is always set.
+  // dropped peaks, stands for more than one frame or ends a frame with an
+  // error flag. A merged record stands for at least two frames, so its
+  // LOSS is always set.
   always_comb begin
     if (merge) begin
       record = {p0_frame, merged_entered, merged_dropped, merged_frames, 5'd0, 1'b1, merged_flags};
     end else if (p0_end_of_frame) begin
-      record = {p0_frame, entered, dropped, 8'd1, 5'd0, dropped != 16'd0, p0_flags};
+      record = {p0_frame, entered, dropped, 8'd1, 5'd0, dropped != 16'd0 || p0_flags != 2'd0, p0_flags};
     end else begin
       record = {p0_frame, p0_x_position, p0_y_position, p0_score};
     end
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -45,7 +45,7 @@
   localparam logic [7:0] ADDR_THRESHOLD     = 8'h16;
 
   // the one-lane derivative has an ID of its own
-  localparam logic [31:0] ID_VALUE = (LANES == 1) ? 32'h4E43_1102 : 32'h4E43_0102;
+  localparam logic [31:0] ID_VALUE = (LANES == 1) ? 32'h4E43_1102 : 32'h4E43_0301;
 
   logic [2:0]  byte_index;
   logic        served;
