--- a/model/sap_model.py
+++ b/model/sap_model.py
@@ -486,13 +486,18 @@
 # Top sap_top
 # ============================================================================
 
+def handover_rank(word):
+    """Rank of a sounding in its handover pair: fit_ok first, then quality."""
+    return field(word, 51, 1) << 16 | field(word, 16, 16)
+
+
 def apply_handover(words):
-    """Set the handover flag on the weaker beam of each overlapping pair of one assembled ping."""
+    """Set the handover flag on the lower-ranked beam of each overlapping pair of one assembled ping."""
     words = list(words)
     for sector in range(SECTORS - 1):
         left = sector * BEAMS + BEAMS - 1
         right = (sector + 1) * BEAMS
-        if field(words[left], 16, 16) < field(words[right], 16, 16):
+        if handover_rank(words[left]) < handover_rank(words[right]):
             words[left] |= 1 << 50
         else:
             words[right] |= 1 << 50
@@ -874,15 +879,35 @@
 
 
 def check_handover():
-    words = [pack_sounding(0, b % BEAMS, 1, 0, 1, 0, b // BEAMS, 256, 0, 1, 2) for b in range(STORE_WORDS)]
-    words[63] |= 500 << 16
-    words[64] |= 400 << 16
-    words[127] |= 300 << 16
-    words[128] |= 900 << 16
-    words[191] |= 700 << 16
-    words[192] |= 700 << 16
-    flagged = [address for address, word in enumerate(apply_handover(words)) if field(word, 50, 1)]
-    expect(flagged == [64, 127, 192], "handover flags on %s" % flagged)
+    # Release 1.0.1 compared quality alone and flagged the right beam in the first two cases.
+    # (left detected, fit_ok, quality, right detected, fit_ok, quality, flag on the left beam)
+    cases = (
+        (0, 0, 0, 1, 1, 0, True),
+        (1, 0, 0, 1, 1, 0, True),
+        (1, 0, 0, 1, 1, 800, True),
+        (1, 1, 0, 0, 0, 0, False),
+        (1, 1, 900, 1, 0, 0, False),
+        (0, 0, 0, 0, 0, 0, False),
+        (1, 0, 0, 1, 0, 0, False),
+        (1, 1, 300, 1, 1, 500, True),
+        (1, 1, 500, 1, 1, 300, False),
+        (1, 1, 700, 1, 1, 700, False),
+        (1, 1, 0, 1, 1, 0, False),
+    )
+    for left_detected, left_fit, left_quality, right_detected, right_fit, right_quality, left_flag in cases:
+        words = [pack_sounding(0, b % BEAMS, 0, 0, 0, 0, b // BEAMS, 0, 0, 0, 0) for b in range(STORE_WORDS)]
+        expected = []
+        for sector in range(SECTORS - 1):
+            left = sector * BEAMS + BEAMS - 1
+            right = left + 1
+            words[left] = pack_sounding(0, BEAMS - 1, left_detected, 0, left_fit, 0, sector,
+                                        256 * left_fit, left_quality, 2 * left_detected, 3 * left_detected)
+            words[right] = pack_sounding(0, 0, right_detected, 0, right_fit, 0, sector + 1,
+                                         256 * right_fit, right_quality, 2 * right_detected, 3 * right_detected)
+            expected.append(left if left_flag else right)
+        flagged = [address for address, word in enumerate(apply_handover(words)) if field(word, 50, 1)]
+        expect(flagged == expected, "handover flags on %s, expected on %s for left %s and right %s"
+               % (flagged, expected, describe(words[63]), describe(words[64])))
 
 
 def self_check():
