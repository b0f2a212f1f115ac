diff -ruN a/model/chert_ct_model.py b/model/chert_ct_model.py
--- a/model/chert_ct_model.py
+++ b/model/chert_ct_model.py
@@ -91,6 +91,10 @@
     def track(self):
         return bool(self.words[0] & 1)
 
+    @property
+    def edge_hold(self):
+        return bool(self.words[0] & 2)
+
     def axis_coefficients(self, axis):
         return tuple(self[f"{axis}_{name}"] for name in ("B0", "B1", "B2", "A1", "A2"))
 
@@ -168,6 +172,13 @@
         self.pred = min(PRED_LIMIT, max(-PRED_LIMIT, (following + 128) >> 8))
         return self.pred
 
+    def coast(self):
+        sat = self.saturation
+        self.position = sat(self.position + self.velocity)
+        following = sat(self.position + self.velocity)
+        self.pred = min(PRED_LIMIT, max(-PRED_LIMIT, (following + 128) >> 8))
+        return self.pred
+
 
 class Biquad:
     def __init__(self, saturation):
@@ -315,10 +326,20 @@
         self.meas_y = 256 * (pred_y + my) + fraction_y
 
         config = self.config
-        self.predictors["X"].update(self.meas_x, config["K_POS"], config["K_VEL"])
-        self.predictors["Y"].update(self.meas_y, config["K_POS"], config["K_VEL"])
-        self.mir_tip = self.controllers["X"].update(self.meas_x, config.axis_coefficients("X"))
-        self.mir_tilt = self.controllers["Y"].update(self.meas_y, config.axis_coefficients("Y"))
+        hold_x = config.edge_hold and edge_x
+        hold_y = config.edge_hold and edge_y
+        if hold_x:
+            self.predictors["X"].coast()
+        else:
+            self.predictors["X"].update(self.meas_x, config["K_POS"], config["K_VEL"])
+        if hold_y:
+            self.predictors["Y"].coast()
+        else:
+            self.predictors["Y"].update(self.meas_y, config["K_POS"], config["K_VEL"])
+        if not hold_x:
+            self.mir_tip = self.controllers["X"].update(self.meas_x, config.axis_coefficients("X"))
+        if not hold_y:
+            self.mir_tilt = self.controllers["Y"].update(self.meas_y, config.axis_coefficients("Y"))
 
         self.sts_edge = edge_x or edge_y
         self.frame_count = (self.frame_count + 1) & 0xFFFF
@@ -418,7 +439,7 @@
 
     def write(self, address, value):
         if address == 0:
-            self.registers[0] = value & 1
+            self.registers[0] = value & 3
             return OK
         if address < len(self.registers):
             self.registers[address] = value
