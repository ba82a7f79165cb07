--- a/model/slice_engine_model.py
+++ b/model/slice_engine_model.py
@@ -105,6 +105,7 @@
         self.steps = 0
         self.count_steps = []
         self.ratio = 0
+        self.dead_zone = 0
         self.copied_bits = 0
         self.packer = 0
         self.packer_bits = 0
@@ -355,6 +356,8 @@
             if scan > 63:
                 return None
             requantized = self.requantize(level, intra, matrix[self.weight_index[scan]])
+            if state.dead_zone and scan >= state.dead_zone and abs(requantized) == 1:
+                requantized = 0
             last = (scan, level < 0)
             scan += 1
             if requantized == 0:
@@ -460,6 +463,7 @@
         number = self.slices
         self.slices += 1
         state.ratio = (config >> 1) & 0xFF
+        state.dead_zone = (config >> 9) & 63
         enabled = config & 1 and state.parameters & 0x20
         forced = self.copy_mode(program, number) if callable(self.copy_mode) else bool(self.copy_mode)
         if not enabled or forced:
