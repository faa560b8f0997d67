diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst	2026-12-24 18:26:54.571120487 +0000
+++ b/model/README.rst	2026-12-24 18:28:56.204042092 +0000
@@ -1,7 +1,7 @@
 Reference model
 ===============
 
-The reference model computes, bit for bit, the records that Assabet-NCC sends for a stream of pixel beats and a sequence of configuration writes. It follows the sections Frames and pixels, Scores, Peaks, Records and Configuration banks of *Assabet-NCC interface*, and it is written in Python 3.11 with NumPy only.
+The reference model computes, bit for bit, the records that Assabet-NCC sends for a stream of pixel beats and a sequence of configuration writes. It follows the sections Frames and pixels, Scores, Peaks, Records and Configuration banks of *Assabet-NCC interface*, and it is written in Python 3.11 with NumPy only. The model takes the threshold rule of revision 1.2, in which a position whose score is greater than or equal to THRESHOLD is a peak when the neighbour rules hold. Release 1.1 required a score greater than THRESHOLD.
 
 Scores are computed in two ways. ``score_field`` sums the disk and the 15 x 15 box straight from their definitions. ``score_field_prefix`` works as the hardware does, with row prefixes modulo 2^16, column sums updated by read-modify-write in 16 and 28 bits, sliding box sums modulo 2^20 and 2^32, and a 16-step restoring division for q. The generator and the model check require both to agree on every quantity of every frame.
 
@@ -23,7 +23,7 @@
    * - ``python3 model/ncc_model.py tests/cases/*``
      - recomputes each case's records from its cfg and beats files and compares them with expect.hex
 
-The check compares the two score methods on random frames and on frames of all 0, all 4095 and alternating 0 and 4095. It then checks suppression, offsets, record packing, frame parsing and the peak FIFO. Finally it runs itself again with ``--fault``, which widens template row 7 in the prefix method only, and passes only if that run fails.
+The check compares the two score methods on random frames and on frames of all 0, all 4095 and alternating 0 and 4095. It then checks suppression, a score equal to THRESHOLD and one below it, offsets, record packing, frame parsing and the peak FIFO. Finally it runs itself again with ``--fault``, which widens template row 7 in the prefix method only, and passes only if that run fails.
 
 Case files
 ----------
diff -ruN a/model/ncc_model.py b/model/ncc_model.py
--- a/model/ncc_model.py	2026-12-24 18:26:54.571290816 +0000
+++ b/model/ncc_model.py	2026-12-24 18:28:22.385919650 +0000
@@ -256,7 +256,7 @@
     s = np.asarray(score, dtype=np.int64)
     c = s[1:-1, 1:-1]
     candidate = (
-        (c > config.threshold)
+        (c >= config.threshold)
         & (c > s[:-2, :-2]) & (c > s[:-2, 1:-1]) & (c > s[:-2, 2:]) & (c > s[1:-1, :-2])
         & (c >= s[1:-1, 2:]) & (c >= s[2:, :-2]) & (c >= s[2:, 1:-1]) & (c >= s[2:, 2:])
     )
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-24 18:26:54.571351069 +0000
+++ b/model/test_model.py	2026-12-24 18:28:56.203396272 +0000
@@ -97,7 +97,7 @@
             c = score[r, k]
             before = [score[r - 1, k - 1], score[r - 1, k], score[r - 1, k + 1], score[r, k - 1]]
             after = [score[r, k + 1], score[r + 1, k - 1], score[r + 1, k], score[r + 1, k + 1]]
-            if c > threshold and all(c > v for v in before) and all(c >= v for v in after):
+            if c >= threshold and all(c > v for v in before) and all(c >= v for v in after):
                 peaks.append((k + 7, r + 7))
     return peaks
 
@@ -132,6 +132,15 @@
     found = model.find_peaks(plateau, replace(config, threshold=0))
     check("3 x 3 plateau gives one peak at its top left", [(p.x, p.y) for p in found] == [(8, 8)])
 
+    inclusive = True
+    for centre in (500, -700, 32767):
+        single = np.full((3, 3), centre - 300, dtype=np.int64)
+        single[1, 1] = centre
+        inclusive &= len(model.find_peaks(single, replace(config, threshold=centre))) == 1
+        if centre < 32767:
+            inclusive &= not model.find_peaks(single, replace(config, threshold=centre + 1))
+    check("a score equal to THRESHOLD is a peak, one below is not", inclusive)
+
 
 # Records and configuration
 
