diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst	2026-12-24 18:26:54.571504757 +0000
+++ b/tb/README.rst	2026-12-24 19:03:49.811225329 +0000
@@ -103,8 +103,11 @@
    * - +test=ring +seed=9
      - Reset values of every register, write and read-back of every shadow register, read-only and unmapped addresses, hop counts, R = 1, the reserved bit, aborted and back-to-back packets, and COMMIT refused while a bank waits or while a frame's tail is in the pipeline.
      - 0.08 s
+   * - +test=threshold_boundary
+     - The ID value 0x4E43_0101, then the 32 x 64 frame of the extremes case played five times. The bench scores the frame itself, after its scoring has matched the model on that case, and takes a peak of +32767, the highest positive peak below it and the highest negative peak. The saturated peak must be reported with THRESHOLD at its reset value 0x7FFF. THRESHOLD is then set to the score of each other peak, where the peak must be reported, and to that score plus one, where it must not be. Every record is compared exactly.
+     - 0.09 s
 
-The bist_faults run is not one of these eleven; see The memory fault run.
+The bist_faults run is not one of these twelve; see The memory fault run.
 
 In every run the ring check compares each forwarded byte with the packet rules, so that a wrong header, a late byte or a served packet with R = 1 fails at once. The workload run prints these figures:
 
@@ -205,6 +208,8 @@
      - ``BENCH FAIL [  315787.5 ns, cycle 50526] throughput 1979 pixels per kcycle is below 1990``
    * - +test=bist_faults +seed=10 +inject=5 (BIST_FAIL_MAP of a planted fault; expects LB8's bit for the LB7 fault)
      - ``BENCH FAIL [   42593.9 ns, cycle 6815] BIST_FAIL_MAP reads 0x00000040, expected 0x00000080``
+   * - +test=threshold_boundary +inject=6 (record compare; still expects the positive and the negative peak with THRESHOLD one above their scores)
+     - ``BENCH FAIL [   24431.2 ns, cycle 3909] record 11: expected peak frame=2 x=22+5/64 y=12+54/64 score=28546, got peak frame=2 x=15+63/64 y=16+2/64 score=32767``
 
 What the bench does not cover
 -----------------------------
diff -ruN a/tb/assabet_ncc_tb.sv b/tb/assabet_ncc_tb.sv
--- a/tb/assabet_ncc_tb.sv	2026-12-24 18:26:54.571632466 +0000
+++ b/tb/assabet_ncc_tb.sv	2026-12-24 18:51:27.860885293 +0000
@@ -1321,6 +1321,152 @@
     expect_pix_ready = 0;
   endtask
 
+  // Play slot's frame under the settings and check that the boundary peak is
+  // reported or not. +inject=6 still expects the peak at THRESHOLD one above
+  // its score.
+  task automatic boundary_frame(input int slot, input settings_t settings, input logic [64:0] peak,
+                                input bit present, input string what);
+    settings_t expected_settings;
+    int unsigned pixel [];
+    logic [64:0] model [$];
+    bit listed;
+    bit seen;
+    string place;
+    string rule;
+    place = $sformatf("the peak at x=%0d y=%0d score=%0d", peak[47:38], peak[31:22], $signed(peak[15:0]));
+    rule = "must appear";
+    if (!present) begin
+      rule = "must not appear";
+    end
+
+    // score the frame under the same settings
+    frame_pixels(slot, pixel);
+    reference_records(settings, pixel, 16'd0, model);
+    listed = 0;
+    foreach (model[i]) begin
+      listed |= !model[i][64] && (model[i][47:0] == peak[47:0]);
+    end
+    if (listed != present) begin
+      fail($sformatf("%s: the bench's own scoring breaks the rule that %s %s", what, place, rule));
+    end
+    if (inject == 6 && !present) begin
+      expected_settings = settings;
+      expected_settings[6] = 32'(16'(settings[6][15:0] - 16'd1));
+      model.delete();
+      reference_records(expected_settings, pixel, 16'd0, model);
+    end
+
+    // commit, stream and compare every record
+    write_settings(settings);
+    commit_settings(what);
+    frame_not_before[slot] = last_commit_deadline;
+    frame_waits_commit[slot] = 1;
+    commit_done[slot] = 1;
+    note($sformatf("%s: THRESHOLD %0d, %0d records expected, %s %s", what,
+                   $signed(settings[6][15:0]), model.size(), place, rule));
+    received.delete();
+    expect_model(model, frame_base);
+    stream_frame(slot, 0);
+    idle_pixels();
+    wait_records(2000, what);
+    frame_base++;
+
+    // look for the peak among the records
+    seen = 0;
+    foreach (received[i]) begin
+      seen |= !received[i][64] && (received[i][47:0] == peak[47:0]);
+    end
+    if (seen != present) begin
+      fail($sformatf("%s: %s %s, THRESHOLD %0d", what, place, rule, $signed(settings[6][15:0])));
+    end else if (seen) begin
+      note($sformatf("%s: %s reported", what, place));
+    end else begin
+      note($sformatf("%s: %s not reported", what, place));
+    end
+  endtask
+
+  // peaks whose score equals THRESHOLD or lies one below it
+  task automatic test_threshold_boundary();
+    settings_t settings [MAX_FRAMES];
+    settings_t frame_settings;
+    int unsigned pixel [];
+    logic [64:0] survey [$];
+    logic [64:0] saturated;
+    logic [64:0] positive;
+    logic [64:0] negative;
+    logic [64:0] peaks [2];
+    logic signed [15:0] score;
+    bit has_saturated;
+    bit has_positive;
+    bit has_negative;
+    logic [31:0] value;
+    expect_pix_ready = 1;
+
+    ring_read(REG_ID, value);
+    if (value !== ID_VALUE) begin
+      fail($sformatf("ID reads 0x%08h, expected 0x%08h", value, ID_VALUE));
+    end else begin
+      note($sformatf("threshold boundary: ID reads 0x%08h", value));
+    end
+
+    // check the bench's scoring against the model
+    load_case("extremes", 2);
+    case_settings(shadow_now, settings);
+    check_reference(settings);
+
+    // list every position of frame 1 that meets the neighbour rules
+    frame_settings = settings[1];
+    frame_settings[6] = 32'h0000_8000;
+    frame_pixels(1, pixel);
+    reference_records(frame_settings, pixel, 16'd0, survey);
+    has_saturated = 0;
+    has_positive = 0;
+    has_negative = 0;
+    foreach (survey[i]) begin
+      if (survey[i][64]) begin
+        continue;
+      end
+      score = $signed(survey[i][15:0]);
+      if (score == 16'sd32767) begin
+        if (!has_saturated) begin
+          saturated = survey[i];
+        end
+        has_saturated = 1;
+      end else if (score > 0 && (!has_positive || score > $signed(positive[15:0]))) begin
+        positive = survey[i];
+        has_positive = 1;
+      end else if (score < 0 && (!has_negative || score > $signed(negative[15:0]))) begin
+        negative = survey[i];
+        has_negative = 1;
+      end
+    end
+    note($sformatf("threshold boundary: %0d positions of extremes frame 1 meet the neighbour rules",
+                   survey.size() - 1));
+    if (!has_saturated || !has_positive || !has_negative) begin
+      fail("extremes frame 1 lacks a saturated, a positive or a negative peak");
+      expect_pix_ready = 0;
+      return;
+    end
+
+    // saturated peak with THRESHOLD never written
+    frame_settings[6] = SHADOW_RESET[6];
+    check_register(REG_THRESHOLD, SHADOW_RESET[6]);
+    boundary_frame(1, frame_settings, saturated, 1, "saturated peak, THRESHOLD at its reset value");
+
+    // positive and negative peaks at THRESHOLD and one below it
+    peaks[0] = positive;
+    peaks[1] = negative;
+    foreach (peaks[p]) begin
+      frame_settings[6] = 32'(peaks[p][15:0]);
+      boundary_frame(1, frame_settings, peaks[p], 1,
+                     $sformatf("%s peak at THRESHOLD", (p == 0) ? "positive" : "negative"));
+      frame_settings[6] = 32'(16'(peaks[p][15:0] + 16'd1));
+      boundary_frame(1, frame_settings, peaks[p], 0,
+                     $sformatf("%s peak one below THRESHOLD", (p == 0) ? "positive" : "negative"));
+    end
+    expect_pix_ready = 0;
+  endtask
+
   // test the register ring
   task automatic test_ring();
     logic [31:0] pattern;
@@ -2382,6 +2528,7 @@
       "bist_faults":     test_bist_faults();
       "overflow":        test_overflow();
       "gating":          test_gating();
+      "threshold_boundary": test_threshold_boundary();
       "ring":            test_ring();
       default:           fail($sformatf("unknown test %s", test_name));
     endcase
diff -ruN a/tb/assabet_tb_pkg.sv b/tb/assabet_tb_pkg.sv
--- a/tb/assabet_tb_pkg.sv	2026-12-24 18:26:54.571730229 +0000
+++ b/tb/assabet_tb_pkg.sv	2026-12-24 18:37:46.242768118 +0000
@@ -18,7 +18,7 @@
   localparam logic [7:0] REG_VAR_FLOOR     = 8'h15;
   localparam logic [7:0] REG_THRESHOLD     = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
 
   // CONTROL bits
   localparam logic [31:0] CONTROL_COMMIT      = 32'h1;
@@ -245,7 +245,7 @@
     for (int y = 8; y <= height - 9; y++) begin
       for (int x = 8; x <= width - 9; x++) begin
         centre = score[y * width + x];
-        peak = (centre > threshold);
+        peak = (centre >= threshold);
         peak &= (centre > score[(y - 1) * width + x - 1]);
         peak &= (centre > score[(y - 1) * width + x]);
         peak &= (centre > score[(y - 1) * width + x + 1]);
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv	2026-12-24 18:26:54.571854382 +0000
+++ b/tb/xcheck_tb.sv	2026-12-24 18:37:46.243201951 +0000
@@ -19,7 +19,7 @@
   localparam int PACKET_DELAY = 10;
   localparam int REPORT_LIMIT = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
 
   // ports
   logic        core_clk;
