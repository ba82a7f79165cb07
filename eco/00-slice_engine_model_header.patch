--- a/model/slice_engine_model.py
+++ b/model/slice_engine_model.py
@@ -215,41 +215,40 @@
         if found is None:
             return False
         kind, width = found
-        self.take(width)
         intra = "I" in kind
         pattern = "P" in kind
         motion = "F" in kind or "B" in kind
-        modes = []
-        motion_type = None
-        if motion and (self.structure != FRAME or not self.frame_pred_frame_dct):
-            yield from self.wait()
-            motion_type = self.window() >> 30
-            if motion_type == 0:
-                return False
-            self.take(2)
-            modes.append((motion_type, 2))
-        if self.structure == FRAME and not self.frame_pred_frame_dct and (intra or pattern):
-            yield from self.wait()
-            modes.append((self.window() >> 31, 1))
-            self.take(1)
+        has_motion_type = motion and (self.structure != FRAME or not self.frame_pred_frame_dct)
+        has_dct_type = self.structure == FRAME and not self.frame_pred_frame_dct and (intra or pattern)
+
+        # Each element goes out at its own step, as the engine sends it. The input's code lies inside the
+        # window of the macroblock_type step, so the quant flag is known there, and a code that the input
+        # lacks goes out with the last of macroblock_type, motion type and dct_type.
         original = self.input_code
         if "Q" in kind:
-            yield from self.wait()
-            original = self.window() >> 27
-            self.take(5)
+            ahead = width + 2 * has_motion_type + has_dct_type
+            original = (self.window() >> (27 - ahead)) & 31
         self.input_code = original
         new_code = min(31, original + offset)
         send_code = (intra or pattern) and new_code != self.sent_code
         if send_code:
             self.sent_code = new_code
-        # macroblock_type, motion type, dct_type and the code go out together with the last of
-        # these steps, since the quant flag is known only after the input's code
         output_kind = ("Q" if send_code else "") + kind.lstrip("Q")
-        self.emit(*types.encode[output_kind])
-        for value, bits in modes:
-            self.emit(value, bits)
-        if send_code:
-            self.emit(new_code, 5)
+        inserted = [(new_code, 5)] if send_code and "Q" not in kind else []
+        self.take(width, [types.encode[output_kind]] + ([] if has_motion_type or has_dct_type else inserted))
+        motion_type = None
+        if has_motion_type:
+            yield from self.wait()
+            motion_type = self.window() >> 30
+            if motion_type == 0:
+                return False
+            self.take(2, [(motion_type, 2)] + ([] if has_dct_type else inserted))
+        if has_dct_type:
+            yield from self.wait()
+            self.take(1, [(self.window() >> 31, 1)] + inserted)
+        if "Q" in kind:
+            yield from self.wait()
+            self.take(5, [(new_code, 5)] if send_code else [])
         self.unchanged = new_code == original
         self.original_scale = self.scales[original]
         self.new_scale = self.scales[new_code]
