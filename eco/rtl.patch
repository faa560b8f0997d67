--- a/rtl/nms.sv
+++ b/rtl/nms.sv
@@ -73,8 +73,8 @@
 
     assign c = window_middle[k+1];
 
-    // compare strictly left and up
-    assign above_rule = (c > $signed(selected_threshold))
+    // revision 1.2: at or above the threshold; strictly above left and up
+    assign above_rule = (c >= $signed(selected_threshold))
                      && (c > $signed(window_above[k]))
                      && (c > $signed(window_above[k+1]))
                      && (c > $signed(window_above[k+2]))
--- a/rtl/ring_node.sv
+++ b/rtl/ring_node.sv
@@ -44,7 +44,7 @@
   localparam logic [7:0] ADDR_VAR_FLOOR     = 8'h15;
   localparam logic [7:0] ADDR_THRESHOLD     = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
 
   logic [2:0]  byte_index;
   logic        served;
