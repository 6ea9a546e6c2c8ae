# Release 1.2, model: bit 30 of the error word is set after a configuration beat in a tile, with tests of both
# error words and of a cause that must not carry into a later tile. Applied with patch -p1 on release 1.1's patches.
diff -ruN a/model/mfd_model.py b/model/mfd_model.py
--- a/model/mfd_model.py
+++ b/model/mfd_model.py
@@ -15,6 +15,7 @@
 INVALID_FLAG = 1 << 27
 ERROR_WORD = 1 << 28
 CLAMP_FLAG = 1 << 29
+ERROR_CAUSE = 1 << 30
 SCORE_MIN = -(1 << 23)
 SCORE_MAX = (1 << 23) - 1
 EXPONENT_MIN = -128
@@ -245,6 +246,11 @@
     return flag | (c << 24) | (score & 0xFFFFFF)
 
 
+def error_word(config_beat):
+    """Error word that ends a tile, with bit 30 set after a configuration beat in the tile."""
+    return ERROR_WORD | (ERROR_CAUSE if config_beat else 0)
+
+
 def score_of(word):
     """Signed score of a result word."""
     score = word & 0xFFFFFF
@@ -333,7 +339,7 @@
         tdata &= 0xFFFF
         if tuser:
             if self.tile is not None:
-                self.tile_error("configuration beat in a tile")
+                self.tile_error("configuration beat in a tile", config_beat=True)
             self.packet_beat(tdata, tlast)
         else:
             if self.packet is not None or self.packet_overlong:
@@ -432,9 +438,9 @@
         tile.pixel_index = 0
         tile.pixels = []
 
-    def tile_error(self, reason):
+    def tile_error(self, reason, config_beat=False):
         self.log("tile error: %s" % reason)
-        self.words.append((ERROR_WORD, 1))
+        self.words.append((error_word(config_beat), 1))
         self.tile_done += 1
         self.tile = None
         self.config = None
