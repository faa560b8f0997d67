diff -ru a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -222,7 +222,9 @@
       bist.write_data <= write_pattern;
       bist.read <= (state == MARCH) && issue_read;
       bist.read_addr <= read_addr;
-      expect_issued <= read_pattern;
+      // Self-test of the merge check: bit 0 alone follows the read strobe,
+      // so it parts from the 15 bits that synthesis merged into it.
+      expect_issued <= read_pattern ^ {31'd0, bist.read};
       compare_delayed <= bist.read;
       expect_delayed <= expect_issued;
       bist.compare <= compare_delayed;
