diff -ru a/rtl/mbist.sv b/rtl/mbist.sv
--- a/rtl/mbist.sv
+++ b/rtl/mbist.sv
@@ -222,7 +222,9 @@
       bist.write_data <= write_pattern;
       bist.read <= (state == MARCH) && issue_read;
       bist.read_addr <= read_addr;
-      expect_issued <= read_pattern;
+      // Self-test of the merge check: every bit follows the read strobe
+      // alike, so the bits that synthesis merged stay merged.
+      expect_issued <= read_pattern ^ {32{bist.read}};
       compare_delayed <= bist.read;
       expect_delayed <= expect_issued;
       bist.compare <= compare_delayed;
