--- a/model/sce_model.py
+++ b/model/sce_model.py
@@ -30,7 +30,7 @@
 REG_JOB_COUNT  = 0x040
 REG_SCALE      = 0x100
 
-ID_VALUE     = 0x5CE00100
+ID_VALUE     = 0x5CE00101
 CONFIG_VALUE = (NUM_CORES << 8) | DENSE_CH
 
 ERROR_DESCRIPTOR = 1 << 0
@@ -55,8 +55,15 @@
 
 
 def requantize(acc, scale, shift):
-    rounding = 0 if shift == 0 else 1 << (shift - 1)
-    value = (acc * scale + rounding) >> shift
+    product = acc * scale
+    if shift == 0:
+        value = product
+    elif shift >= 48:
+        value = 0
+    else:
+        # A tie rounds away from zero
+        magnitude = (abs(product) + (1 << (shift - 1))) >> shift
+        value = -magnitude if product < 0 else magnitude
     return min(127, max(-128, value))
 
 
