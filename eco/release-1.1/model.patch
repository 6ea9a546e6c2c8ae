# Release 1.1, model: the reference model sets CLAMP_FLAG (bit 29) in a result word whose score was clamped.
# Written by git diff fe929e8 1c0ab64 -- model. make release-sources applies it with patch -p1 to release 1.0's
# tree.
diff --git a/model/mfd_model.py b/model/mfd_model.py
index 4bd93ff..680aa88 100644
--- a/model/mfd_model.py
+++ b/model/mfd_model.py
@@ -14,6 +14,7 @@ COMPONENT_MASK = 0xFFF
 
 INVALID_FLAG = 1 << 27
 ERROR_WORD = 1 << 28
+CLAMP_FLAG = 1 << 29
 SCORE_MIN = -(1 << 23)
 SCORE_MAX = (1 << 23) - 1
 EXPONENT_MIN = -128
@@ -239,8 +240,9 @@ def score_word(pixel, centroids, classes):
     accumulator = sum(m * (x - mu) for m, x, mu in zip(weights.mantissas, pixel, centroids[c]))
     shift = weights.exponent + 16
     score = accumulator << shift if shift >= 0 else accumulator >> -shift
+    flag = CLAMP_FLAG if score < SCORE_MIN or score > SCORE_MAX else 0
     score = min(max(score, SCORE_MIN), SCORE_MAX)
-    return (c << 24) | (score & 0xFFFFFF)
+    return flag | (c << 24) | (score & 0xFFFFFF)
 
 
 def score_of(word):
