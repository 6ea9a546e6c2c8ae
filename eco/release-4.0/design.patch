# Release 4.0, design description: the single-port SRAM macro
--- a/design.json	2026-12-25 14:45:30.000000000 +0000
+++ b/design.json	2026-12-25 17:01:51.911746664 +0000
@@ -58,7 +58,7 @@
   "spec": "doc/interface.rst",
   "model": "model/mfd_model.py",
   "macros": [
-    "RM_IHPSG13_2P_256x32_c2_bm_bist"
+    "RM_IHPSG13_1P_256x32_c2_bm_bist"
   ],
   "platform": "ihp-sg13g2",
   "flow": {
