diff -ruN a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -61,7 +61,7 @@
 Runs
 ----
 
-The wall times are medians of five runs on the RTL with the bench built once, on one core of the project machine while it carried other jobs. The eleven runs take 3.6 s together.
+The wall times are medians of five runs on the RTL with the bench built once, on one core of the project machine while it carried other jobs. The eleven runs take 3.6 s together. Revision 2.1 adds loss_flag, which takes 0.17 s.
 
 .. list-table::
    :header-rows: 1
@@ -95,8 +95,11 @@
      - BIST requested so that a start of frame, a stray beat without pix_tuser or a frame's last beat falls in each cycle from 8 before to 8 after pix_tready falls, and a frame's tail drains for up to 160 cycles. Each attempt must run BIST or be refused exactly as the rules say, with exact records.
      - 0.75 s
    * - +test=overflow +seed=7
-     - The overflow case with peak_tready low across three frames, then with long random lows, and 300 small frames merged into one end-of-frame record. Counts, flags, frame numbers, frames merged (saturating at 255), peak order and the 15-peak limit are checked.
+     - The overflow case with peak_tready low across three frames, then with long random lows, and 300 small frames merged into one end-of-frame record. Counts, flags, LOSS, frame numbers, frames merged (saturating at 255), peak order and the 15-peak limit are checked.
      - 0.62 s
+   * - +test=loss_flag
+     - The ID value 0x4E43_0102, then end-of-frame records with and without LOSS (bit 2). The templates case is played with peak_tready high, where LOSS must be 0. One overflow frame under a low peak_tready drops peaks in a record for one frame, 20 frames of the flat case, which have no peaks, fill the FIFO with end-of-frame records until the newest merges five frames with nothing dropped, and the three overflow frames merge with drops. LOSS must be 1 exactly when the model's count of dropped peaks is not 0 or the record covers more than one frame, and bits [7:3] must be 0. Peak records must appear in order among the model's, and the small and stalls cases are compared exactly between and after the stalls. The run fails if it has not seen all four kinds of end-of-frame record: clean, with drops, merged, and merged with drops.
+     - 0.17 s
    * - +test=gating +seed=8
      - A 150-cycle stall before each frame's last beat, 3,000 idle cycles between frames and a frame after a long idle gap, with exact records.
      - 0.09 s
@@ -104,10 +107,10 @@
      - Reset values of every register, write and read-back of every shadow register, read-only and unmapped addresses, hop counts, R = 1, the reserved bit, aborted and back-to-back packets, and COMMIT refused while a bank waits or while a frame's tail is in the pipeline.
      - 0.08 s
    * - +test=threshold_boundary
-     - The ID value 0x4E43_0101, then the 32 x 64 frame of the extremes case played five times. The bench scores the frame itself, after its scoring has matched the model on that case, and takes a peak of +32767, the highest positive peak below it and the highest negative peak. The saturated peak must be reported with THRESHOLD at its reset value 0x7FFF. THRESHOLD is then set to the score of each other peak, where the peak must be reported, and to that score plus one, where it must not be. Every record is compared exactly.
+     - The ID value 0x4E43_0102, then the 32 x 64 frame of the extremes case played five times. The bench scores the frame itself, after its scoring has matched the model on that case, and takes a peak of +32767, the highest positive peak below it and the highest negative peak. The saturated peak must be reported with THRESHOLD at its reset value 0x7FFF. THRESHOLD is then set to the score of each other peak, where the peak must be reported, and to that score plus one, where it must not be. Every record is compared exactly.
      - 0.09 s
 
-The bist_faults run is not one of these twelve; see The memory fault run.
+The bist_faults and bist_back_clock runs are not among these; see The memory fault run.
 
 In every run the ring check compares each forwarded byte with the packet rules, so that a wrong header, a late byte or a served packet with R = 1 fails at once. The workload run prints these figures:
 
@@ -162,13 +165,35 @@
 
 The map bits follow the register map of "Assabet-NCC interface": LBN in bit N - 1, CSN in bit 14 + N and SRN in bit 17 + N. The run first runs BIST with good memories, which must pass. Then it takes each fault in turn. With the fault planted, BIST must end with BIST_DONE and BIST_FAIL set, and BIST_FAIL_MAP must hold exactly that macro's bit. Once the fault is removed, BIST must pass again with BIST_FAIL clear and the map at 0. Every BIST must hold pix_tready low for no more than 4,008 cycles. At the end, the module must have been bound into all 20 macros, so that a netlist with other model names cannot pass without any fault. Eleven BISTs take 228 us of simulated time: 0.3 s on the RTL and about 13 s on the final netlist.
 
++test=bist_back_clock +seed=11 is built the same way and checks BIST of the score-row macros. SR1 and SR2 are the only macros clocked through the back end's clock gate, and once the back end has no frame and no record left, only the BIST controller's running state keeps that clock on. Without it the two macros are neither written, read nor compared during BIST, so BIST passes with a fault in either of them. No stimulus at the ports can make them fail, so the run plants faults as bist_faults does:
+
+.. list-table::
+   :header-rows: 1
+   :widths: 12 36 16 36
+
+   * - Macro
+     - Fault
+     - BIST_FAIL_MAP
+     - Back end when BIST starts
+   * - SR1
+     - data bit 9 stuck at 0
+     - 0x40000 (bit 18)
+     - idle: a templates frame has been played and all its records taken
+   * - SR2
+     - data bits 6 and 7 shorted as a wired OR
+     - 0x80000 (bit 19)
+     - busy: the records of a second frame wait under a low peak_tready, which rises once pix_tready has been low for 64 cycles
+
+The short in SR2 is found only by the checkerboard, in the second half of the test, long after the last waiting record has left. The records must all be taken while BIST runs. As in bist_faults, BIST must report exactly the planted macro's bit, pass again with the map at 0 once the fault is removed, and the module must be bound into all 20 macros. A last frame is compared exactly. The run takes 110 us of simulated time and 0.08 s on the RTL.
+
 To build and run it by hand, add -DASSABET_BIST_FAULTS to the Verilator command under Running the bench. No other change is needed, on the RTL or on a netlist:
 
 .. code-block:: sh
 
    build/bench/Vassabet_ncc_tb +test=bist_faults +seed=10 +period_ns=6.25
+   build/bench/Vassabet_ncc_tb +test=bist_back_clock +seed=11 +period_ns=6.25
 
-signoff/assabet_ncc.toml names the bench a second time as an extra bench with the define, so that sign-off counts the run:
+For sign-off to count both runs, its configuration names the bench a second time as an extra bench with the define:
 
 .. code-block:: toml
 
@@ -176,9 +201,9 @@
    top = "assabet_ncc_tb"
    files = ["tb/assabet_tb_pkg.sv", "tb/assabet_ncc_tb.sv"]
    defines = ["ASSABET_BIST_FAULTS"]
-   plusargs = ["+test=bist_faults +seed=10"]
+   plusargs = ["+test=bist_faults +seed=10", "+test=bist_back_clock +seed=11"]
 
-Sign-off runs it in the coverage and mutants checks, on the RTL only. It is left out of gatesim and out of a release run, so ``make bist-faults-sim`` runs it on the final netlist in the simulator, and ``make bist-faults-selftest`` must see that run fail with +inject=5.
+Sign-off runs it in the coverage and mutants checks, on the RTL only. It is left out of gatesim and out of a release run, so ``make bist-faults-sim`` runs it on the final netlist in the simulator, and ``make bist-faults-selftest`` must see that run fail with +inject=5. Neither target runs bist_back_clock.
 
 Timing of the stimulus
 ----------------------
@@ -201,9 +226,11 @@
    * - +test=frames +inject=1 (record compare)
      - ``BENCH FAIL [    6812.5 ns, cycle 1090] record 0: expected peak frame=0 x=10+39/64 y=7+60/64 score=9339, got peak frame=0 x=10+39/64 y=7+60/64 score=9338``
    * - +test=overflow +inject=2 (counts)
-     - ``BENCH FAIL [   27775.0 ns, cycle 4444] held low: end frame=2 sent=15 dropped=400 frames=3 flags=00, but the model has 416 peaks in frames 0 to 2``
+     - ``BENCH FAIL [   27756.2 ns, cycle 4441] held low: end frame=2 sent=15 dropped=400 frames=3 loss=1 flags=00, but the model has 416 peaks in frames 0 to 2``
    * - +test=overflow +inject=3 (peak order)
-     - ``BENCH FAIL [   27775.0 ns, cycle 4444] held low: peak frame=0 x=8+0/64 y=8+0/64 score=639 is not in order among the model's peaks of frames 0 to 2``
+     - ``BENCH FAIL [   27756.2 ns, cycle 4441] held low: peak frame=0 x=8+0/64 y=8+0/64 score=639 is not in order among the model's peaks of frames 0 to 2``
+   * - +test=overflow +inject=7 (LOSS; expects every record to stand for one frame without drops)
+     - ``BENCH FAIL [   27756.2 ns, cycle 4441] held low: end frame=2 sent=15 dropped=400 frames=3 loss=1 flags=00, but the model has LOSS=0 with dropped=0 frames=1``
    * - +test=workload +inject=4 (throughput)
      - ``BENCH FAIL [  315787.5 ns, cycle 50526] throughput 1979 pixels per kcycle is below 1990``
    * - +test=bist_faults +seed=10 +inject=5 (BIST_FAIL_MAP of a planted fault; expects LB8's bit for the LB7 fault)
@@ -211,6 +238,8 @@
    * - +test=threshold_boundary +inject=6 (record compare; still expects the positive and the negative peak with THRESHOLD one above their scores)
      - ``BENCH FAIL [   24431.2 ns, cycle 3909] record 11: expected peak frame=2 x=22+5/64 y=12+54/64 score=28546, got peak frame=2 x=15+63/64 y=16+2/64 score=32767``
 
+The lines of +inject=2, 3 and 7 are from revision 2.1, whose end-of-frame records print LOSS. The two runs of revision 2.1 were also seen to fail on a faulty design: loss_flag on the release 2.0 RTL, which never sets LOSS, and bist_back_clock on the RTL with the BIST term of the back end's clock enable tied to 0, where BIST_FAIL_MAP read 0 for both planted faults.
+
 What the bench does not cover
 -----------------------------
 
@@ -218,6 +247,7 @@
 
 - Whether every SRAM reads and writes in every cycle of the workload. In the sign-off runs BIST_FAIL_MAP is only seen at 0, because no fault can be put into a macro from the ports. The bist_faults run, which is built separately, plants faults and so shows that BIST exercises every kind of macro, the score-row macros included.
 - Test mode and scan, and scan_out.
+- Whether BIST reaches SR1 and SR2. Their clock is gated with the back end's, and no fault can be put into them from the ports, so only the runs built with ASSABET_BIST_FAULTS check it.
 - Frame numbers that wrap at 65,536, and peak counts that saturate at 65,535.
 - A CLEAR_FLAGS in the same ring_clk cycle as a line or frame error. The case is covered only for COMMIT_REFUSED, by a COMMIT and a CLEAR_FLAGS in one write.
 - The exact latency of pix_tready after a core reset, which is only held to its upper bound.
diff -ruN a/tb/assabet_ncc_tb.sv b/tb/assabet_ncc_tb.sv
--- a/tb/assabet_ncc_tb.sv
+++ b/tb/assabet_ncc_tb.sv
@@ -137,6 +137,7 @@
   int records_matched;
   int frame_mismatches;
   longint peak_waits;
+  int end_kinds [4];
 
   // ring
   typedef struct {
@@ -307,6 +308,11 @@
   task automatic take_record(input logic [64:0] record);
     logic [64:0] expected;
     received.push_back(record);
+
+    // count end records by merge and drops, the causes of LOSS
+    if (record[64]) begin
+      end_kinds[{record[15:8] > 8'd1, record[31:16] != 16'd0}]++;
+    end
     if (record_collect) begin
       return;
     end
@@ -1146,6 +1152,8 @@
     logic [64:0] record;
     logic [64:0] end_record;
     logic [1:0] flags;
+    logic [15:0] dropped;
+    logic [7:0] frames_held;
     covered_first = 0;
     pass_peaks = 0;
     segment.delete();
@@ -1195,10 +1203,22 @@
       if (int'(record[47:32]) != segment.size()) begin
         fail($sformatf("%s: %s, but %0d peaks arrived", what, record_text(record), segment.size()));
       end
-      if (record[1:0] !== flags || record[7:2] !== 6'd0) begin
+      if (record[1:0] !== flags || record[7:3] !== 5'd0) begin
         fail($sformatf("%s: %s has wrong flags", what, record_text(record)));
       end
 
+      // LOSS from the counts that the model and the coverage give
+      dropped = (model_total - segment.size() > 65535) ? 16'hFFFF : 16'(model_total - segment.size());
+      frames_held = (number - covered_first + 1 > 255) ? 8'hFF : 8'(number - covered_first + 1);
+      if (inject == 7) begin
+        dropped = 16'd0;
+        frames_held = 8'd1;
+      end
+      if (record[2] !== loss_of(dropped, frames_held)) begin
+        fail($sformatf("%s: %s, but the model has LOSS=%0b with dropped=%0d frames=%0d", what,
+                       record_text(record), loss_of(dropped, frames_held), dropped, frames_held));
+      end
+
       // find the received peaks in order among the model's
       position = 0;
       foreach (segment[s]) begin
@@ -1300,6 +1320,77 @@
     expect_pix_ready = 0;
   endtask
 
+  // hold peak_tready low over frames of a loaded case, then collect
+  task automatic play_held(input int frames, input int repeats, input string what);
+    int first_number;
+    peak_ready_mode = READY_LOW;
+    record_collect = 1;
+    received.delete();
+    first_number = frame_base;
+    if (repeats == 0) begin
+      play_case(0);
+    end else begin
+      apply_settings(0);
+      commit_settings($sformatf("%s frame 0", case_name));
+      frame_not_before[0] = last_commit_deadline;
+      frame_waits_commit[0] = 1;
+      commit_done[0] = 1;
+      for (int k = 0; k < repeats; k++) begin
+        stream_frame(0, 0);
+        frame_waits_commit[0] = 0;
+      end
+      idle_pixels();
+      frame_base += repeats;
+    end
+    repeat (400) @(negedge core_clk);
+    if (received.size() != 0) begin
+      fail($sformatf("%s: records were taken while peak_tready was low", what));
+    end
+    peak_ready_mode = READY_HIGH;
+    collect_until_quiet(200);
+    note($sformatf("%s: %0d records after the stall", what, received.size()));
+    check_overflow(first_number, (repeats == 0) ? frames : repeats, repeats != 0, 1, what);
+    record_collect = 0;
+  endtask
+
+  // LOSS on every end-of-frame record: clear, set by drops, by a merge and by both
+  task automatic test_loss_flag();
+    check_register(REG_ID, ID_VALUE);
+    note("loss flag: ID read");
+    expect_pix_ready = 1;
+
+    note("loss flag: clean frames with peak_tready high");
+    run_case("templates", 3);
+
+    note("loss flag: one frame with drops, then a clean frame");
+    load_case("overflow", 1);
+    play_held(1, 0, "drops in one frame");
+    run_case("small", 1);
+
+    // Frames without peaks fill the FIFO with end records alone, so the
+    // newest one merges the rest with nothing dropped.
+    note("loss flag: 20 frames without peaks, merged without drops");
+    load_case("flat", 1);
+    play_held(1, 20, "merged without drops");
+
+    note("loss flag: three frames with drops and a merge");
+    load_case("overflow", 3);
+    play_held(3, 0, "drops and a merge");
+
+    note("loss flag: clean frames after the stalls");
+    run_case("stalls", 2);
+    expect_pix_ready = 0;
+
+    // make sure that every cause of LOSS was seen
+    note($sformatf("loss flag: end records clear %0d, dropped %0d, merged %0d, both %0d",
+                   end_kinds[0], end_kinds[1], end_kinds[2], end_kinds[3]));
+    foreach (end_kinds[k]) begin
+      if (end_kinds[k] == 0) begin
+        fail($sformatf("loss flag: no end record with merged=%0d dropped=%0d was seen", k / 2, k % 2));
+      end
+    end
+  endtask
+
   // stall before every last beat and idle between frames
   task automatic test_gating();
     expect_pix_ready = 1;
@@ -2213,6 +2304,96 @@
 `endif
   endtask
 
+  // The score-row macros SR1 and SR2 sit behind the back end's clock gate.
+  // Once the back end is idle, only BIST itself keeps that clock running, so
+  // each fault is planted while no record is left, or while the last records
+  // leave early in BIST.
+  task automatic test_bist_back_clock();
+`ifdef ASSABET_BIST_FAULTS
+    logic [31:0] expected;
+    bit drained;
+    load_case("templates", 1);
+    frame_waits_commit[0] = 0;
+    apply_settings(0);
+    commit_settings("templates frame 0");
+    repeat (12) @(negedge ring_clk);
+
+    note("bist back clock: a frame, then the back end idles");
+    expect_frame(0, frame_base);
+    stream_frame(0, 0);
+    idle_pixels();
+    wait_records(4000, "frame before BIST");
+    frame_base++;
+
+    // stuck bit in SR1, back end idle
+    fault_kind = MACRO_SR;
+    fault_number = 1;
+    fault_bit = 9;
+    fault_mode = FAULT_STUCK0;
+    expected = bist_map_bit(fault_kind, fault_number);
+    note($sformatf("bist back clock: %s with the back end idle, BIST_FAIL_MAP 0x%05h expected", fault_text(),
+                   expected));
+    watch_ready();
+    run_bist(fault_text(), 0, expected);
+    fault_mode = FAULT_NONE;
+    watch_ready();
+    run_bist("SR1 fault removed", 0);
+
+    // short in SR2, which only the checkerboard finds, late in BIST
+    fault_kind = MACRO_SR;
+    fault_number = 2;
+    fault_bit = 6;
+    fault_mode = FAULT_OR;
+    expected = bist_map_bit(fault_kind, fault_number);
+    note($sformatf("bist back clock: %s with records waiting, BIST_FAIL_MAP 0x%05h expected", fault_text(),
+                   expected));
+    peak_ready_mode = READY_LOW;
+    expect_frame(0, frame_base);
+    stream_frame(0, 0);
+    idle_pixels();
+    repeat (200) @(negedge core_clk);
+    if (peak_tvalid !== 1'b1) begin
+      fail("no record waits at the peak port before BIST");
+    end
+    watch_ready();
+    drained = 0;
+    fork
+      run_bist(fault_text(), 0, expected);
+      begin
+        while (ready_watch && ready_low_run < 64) begin
+          @(negedge core_clk);
+        end
+        peak_ready_mode = READY_HIGH;
+        while (expect_queue.size() > 0 && pix_tready !== 1'b1) begin
+          @(negedge core_clk);
+        end
+        drained = (expect_queue.size() == 0) && (pix_tready !== 1'b1);
+        note($sformatf("bist back clock: records %s while BIST ran", drained ? "all taken" : "not all taken"));
+      end
+    join
+    if (!drained) begin
+      fail("the waiting records did not leave while BIST ran");
+    end
+    wait_records(2000, "records that waited over BIST");
+    frame_base++;
+    fault_mode = FAULT_NONE;
+    watch_ready();
+    run_bist("SR2 fault removed", 0);
+
+    note("bist back clock: a frame after BIST");
+    expect_frame(0, frame_base);
+    stream_frame(0, 0);
+    idle_pixels();
+    wait_records(4000, "frame after BIST");
+    frame_base++;
+    if (fault_sites != 20) begin
+      fail($sformatf("the fault module is bound into %0d macros, not 20", fault_sites));
+    end
+`else
+    fail("bist_back_clock plants faults inside the design, so the bench must be built with the define ASSABET_BIST_FAULTS");
+`endif
+  endtask
+
   // request BIST against a start of frame, a frame's tail or a stray beat
   localparam int BEAT_START = 0;
   localparam int BEAT_LAST = 1;
@@ -2443,6 +2624,7 @@
     records_matched = 0;
     frame_mismatches = 0;
     peak_waits = 0;
+    end_kinds = '{default: 0};
     ring_driven = 0;
     ring_queued = 0;
     ring_drive_cycle = 0;
@@ -2527,6 +2709,8 @@
       "bist_race":       test_bist_race();
       "bist_faults":     test_bist_faults();
       "overflow":        test_overflow();
+      "loss_flag":       test_loss_flag();
+      "bist_back_clock": test_bist_back_clock();
       "gating":          test_gating();
       "threshold_boundary": test_threshold_boundary();
       "ring":            test_ring();
diff -ruN a/tb/assabet_tb_pkg.sv b/tb/assabet_tb_pkg.sv
--- a/tb/assabet_tb_pkg.sv
+++ b/tb/assabet_tb_pkg.sv
@@ -18,7 +18,7 @@
   localparam logic [7:0] REG_VAR_FLOOR     = 8'h15;
   localparam logic [7:0] REG_THRESHOLD     = 8'h16;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0102;
 
   // CONTROL bits
   localparam logic [31:0] CONTROL_COMMIT      = 32'h1;
@@ -112,12 +112,17 @@
     endcase
   endfunction
 
+  // LOSS of an end-of-frame record, revision 2.1
+  function automatic logic loss_of(input logic [15:0] dropped, input logic [7:0] frames);
+    return (dropped != 16'd0) || (frames > 8'd1);
+  endfunction
+
   // format a record
   function automatic string record_text(input logic [64:0] record);
     if (record[64]) begin
-      return $sformatf("end frame=%0d sent=%0d dropped=%0d frames=%0d flags=%0d%0d",
+      return $sformatf("end frame=%0d sent=%0d dropped=%0d frames=%0d loss=%0d flags=%0d%0d",
                        record[63:48], record[47:32], record[31:16], record[15:8],
-                       record[1], record[0]);
+                       record[2], record[1], record[0]);
     end
     return $sformatf("peak frame=%0d x=%0d+%0d/64 y=%0d+%0d/64 score=%0d",
                      record[63:48], record[47:38], record[37:32], record[31:22], record[21:16],
diff -ruN a/tb/xcheck_tb.sv b/tb/xcheck_tb.sv
--- a/tb/xcheck_tb.sv
+++ b/tb/xcheck_tb.sv
@@ -19,7 +19,7 @@
   localparam int PACKET_DELAY = 10;
   localparam int REPORT_LIMIT = 10;
 
-  localparam logic [31:0] ID_VALUE = 32'h4E43_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4E43_0102;
 
   // ports
   logic        core_clk;
