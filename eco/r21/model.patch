diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -1,7 +1,7 @@
 Reference model
 ===============
 
-The reference model computes, bit for bit, the records that Assabet-NCC sends for a stream of pixel beats and a sequence of configuration writes. It follows the sections Frames and pixels, Scores, Peaks, Records and Configuration banks of *Assabet-NCC interface*, and it is written in Python 3.11 with NumPy only. The model takes the threshold rule of revision 1.2, in which a position whose score is greater than or equal to THRESHOLD is a peak when the neighbour rules hold. Release 1.1 required a score greater than THRESHOLD.
+The reference model computes, bit for bit, the records that Assabet-NCC sends for a stream of pixel beats and a sequence of configuration writes. It follows the sections Frames and pixels, Scores, Peaks, Records and Configuration banks of *Assabet-NCC interface*, and it is written in Python 3.11 with NumPy only. The model takes the threshold rule of revision 1.2, in which a position whose score is greater than or equal to THRESHOLD is a peak when the neighbour rules hold. Release 1.1 required a score greater than THRESHOLD. The model also sets LOSS, bit 2 of an end-of-frame record, as revision 2.1 does: LOSS is 1 when the record's count of dropped peaks is not 0 or the record stands for more than one frame, so every merged record has it. ``ID_VALUE`` holds revision 2.1's ID, 0x4E43_0102.
 
 Scores are computed in two ways. ``score_field`` sums the disk and the 15 x 15 box straight from their definitions. ``score_field_prefix`` works as the hardware does, with row prefixes modulo 2^16, column sums updated by read-modify-write in 16 and 28 bits, sliding box sums modulo 2^20 and 2^32, and a 16-step restoring division for q. The generator and the model check require both to agree on every quantity of every frame.
 
@@ -23,7 +23,7 @@
    * - ``python3 model/ncc_model.py tests/cases/*``
      - recomputes each case's records from its cfg and beats files and compares them with expect.hex
 
-The check compares the two score methods on random frames and on frames of all 0, all 4095 and alternating 0 and 4095. It then checks suppression, a score equal to THRESHOLD and one below it, offsets, record packing, frame parsing and the peak FIFO. Finally it runs itself again with ``--fault``, which widens template row 7 in the prefix method only, and passes only if that run fails.
+The check compares the two score methods on random frames and on frames of all 0, all 4095 and alternating 0 and 4095. It then checks suppression, a score equal to THRESHOLD and one below it, offsets, record packing with LOSS, frame parsing and the peak FIFO, including records merged without drops. Finally it runs itself again with ``--fault``, which widens template row 7 in the prefix method only, and passes only if that run fails.
 
 Case files
 ----------
@@ -110,7 +110,7 @@
      - 21
      - horizontal, then vertical line templates; peaks at +32767 beside flanks far below zero give fit denominators above 131,072 in y, then in x
 
-The stalls case has 12 peaks in all, so no peak can be dropped and expect.hex holds under any pattern of peak_tready. In the overflow case, with peak_tready low from the start, the FIFO ends holding the first 15 peak records of frame 0 and one merged end-of-frame record (frame 2, 15 peaks entered, 400 dropped, 3 frames). The info.txt of each case gives the details.
+The stalls case has 12 peaks in all, so no peak can be dropped and expect.hex holds under any pattern of peak_tready. In the overflow case, with peak_tready low from the start, the FIFO ends holding the first 15 peak records of frame 0 and one merged end-of-frame record (frame 2, 15 peaks entered, 400 dropped, 3 frames, LOSS set). Every expect.hex holds the records with peak_tready high, where nothing is dropped or merged, so LOSS is 0 in all of them and the case files are the same for release 2.0 and revision 2.1. The info.txt of each case gives the details.
 
 Conventions
 -----------
diff -ruN a/model/ncc_model.py b/model/ncc_model.py
--- a/model/ncc_model.py
+++ b/model/ncc_model.py
@@ -18,6 +18,8 @@
 ADDR_VAR_FLOOR = 0x15
 ADDR_THRESHOLD = 0x16
 
+ID_VALUE = 0x4E43_0102
+
 RESET_VALUES = {
     ADDR_FRAME_SIZE: 0x0200_0200,
     ADDR_TEMPLATE_LO: 0,
@@ -282,12 +284,20 @@
     )
 
 
+def loss_of(dropped, frames):
+    return dropped != 0 or frames > 1
+
+
 def end_record(frame_number, entered, dropped, frames, frame_error, line_error):
+    entered = min(entered, 0xFFFF)
+    dropped = min(dropped, 0xFFFF)
+    frames = min(frames, 0xFF)
     return (
         ((frame_number & 0xFFFF) << 48)
-        | (min(entered, 0xFFFF) << 32)
-        | (min(dropped, 0xFFFF) << 16)
-        | (min(frames, 0xFF) << 8)
+        | (entered << 32)
+        | (dropped << 16)
+        | (frames << 8)
+        | (int(loss_of(dropped, frames)) << 2)
         | (int(frame_error) << 1)
         | int(line_error)
     )
@@ -299,6 +309,7 @@
         "entered": (word >> 32) & 0xFFFF,
         "dropped": (word >> 16) & 0xFFFF,
         "frames": (word >> 8) & 0xFF,
+        "loss": bool(word & 4),
         "frame_error": bool(word & 2),
         "line_error": bool(word & 1),
     }
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -149,7 +149,14 @@
     word = model.peak_record(0x1_0003, model.Peak(x=100, y=20, score=-5, dx=-3, dy=7))
     check("peak record fields", word == (3 << 48) | (6397 << 32) | (1287 << 16) | 0xFFFB, hex(word))
     word = model.end_record(7, 70000, 12, 300, True, False)
-    check("end record saturates", word == (7 << 48) | (0xFFFF << 32) | (12 << 16) | (0xFF << 8) | 2, hex(word))
+    check("end record saturates", word == (7 << 48) | (0xFFFF << 32) | (12 << 16) | (0xFF << 8) | 4 | 2, hex(word))
+
+    # LOSS from dropped peaks or merged frames
+    cases = [((5, 0, 1), 0), ((15, 1, 1), 1), ((0, 0, 2), 1), ((15, 70000, 1), 1), ((0, 0, 300), 1), ((0, 0, 0), 0)]
+    words = [model.end_record(9, *fields, False, True) for fields, _ in cases]
+    check("LOSS follows dropped and frames", [(word >> 2) & 1 for word in words] == [loss for _, loss in cases],
+          str([hex(word) for word in words]))
+    check("bits 7 to 3 of an end record stay 0", all(word & 0xF8 == 0 for word in words))
 
     config = model.disk_config(96, 40, 5, threshold=-1234, gain=3000, var_floor=123456)
     check("registers round trip", model.Config.from_registers(config.registers()) == config)
@@ -233,8 +240,15 @@
     end = model.split_end_record(held[-1][1])
     check("held low keeps 15 peaks and one end record", not taken and len(held) == 16
           and [tlast for tlast, _ in held] == [0] * 15 + [1])
-    check("merged end record", (end["frame"], end["entered"], end["dropped"], end["frames"], end["line_error"])
-          == (2, 15, 17, 3, True), str(end))
+    check("merged end record", (end["frame"], end["entered"], end["dropped"], end["frames"], end["loss"], end["line_error"])
+          == (2, 15, 17, 3, True, True), str(end))
+
+    # merge frames without peaks, so that only the frame count sets LOSS
+    events, cycles = fifo_events([0] * 20, 1, 2)
+    _, held = model.peak_fifo(events, lambda cycle: False, cycles)
+    ends = [model.split_end_record(word) for _, word in held]
+    check("merged records without drops", [(end["dropped"], end["frames"], end["loss"]) for end in ends]
+          == [(0, 1, False)] * 15 + [(0, 5, True)], str(ends[-1]))
 
     events, cycles = fifo_events([0] * 300, 1, 2)
     _, held = model.peak_fifo(events, lambda cycle: False, cycles)
@@ -242,6 +256,7 @@
 
     conserved = True
     ordered = True
+    flagged = True
     drops = 0
     merges = 0
     for trial in range(40):
@@ -255,12 +270,14 @@
         conserved &= sum(e["entered"] + e["dropped"] for e in ends) == sum(counts)
         conserved &= sum(e["entered"] for e in ends) == len(peaks)
         conserved &= sum(e["frames"] for e in ends) == len(counts)
+        flagged &= all(e["loss"] == (e["dropped"] > 0 or e["frames"] > 1) for e in ends)
         ordered &= peaks == sorted(peaks)
         drops += sum(e["dropped"] for e in ends)
         merges += sum(e["frames"] > 1 for e in ends)
     check("random stalls drop peaks and merge end records", drops > 0 and merges > 0, f"{drops} drops, {merges} merges")
     check("random stalls conserve counts and frames", conserved)
     check("random stalls keep the order", ordered)
+    check("random stalls set LOSS exactly on drops and merges", flagged)
 
 
 def run_fault():
