--- a/model/vtf_model.py
+++ b/model/vtf_model.py
@@ -158,9 +158,16 @@
         "last_level": (record >> 240) & 15,
         "clamp_u": (record >> 244) & 1,
         "clamp_v": (record >> 245) & 1,
+        "lowest_level": (record >> 248) & 15,
+        "highest_level": 15 - ((record >> 252) & 15),
     }
 
 
+def clamp_byte(lowest=0, highest=15):
+    """Spare byte of a record that clamps its primitive to levels lowest to highest."""
+    return ((15 - highest) << 4) | lowest
+
+
 def make_record(coefficients, texture, log2_width, log2_height, last_level, clamp_u=0, clamp_v=0, spare=0):
     """Pack nine 24-bit coefficient words and a descriptor into a 256-bit record."""
     record = 0
@@ -177,10 +184,10 @@
 
 
 def lod_level(numerators, fields, w, lod_register):
-    """Mip level from the four derivative numerators, W and the LOD register."""
+    """Mip level from the four derivative numerators, W, the LOD register and the record's own clamp."""
     bias = signed8(lod_register)
-    low = (lod_register >> 8) & 0xFF
-    high = min((lod_register >> 16) & 0xFF, 16 * fields["last_level"])
+    low = max((lod_register >> 8) & 0xFF, 16 * fields["lowest_level"])
+    high = min((lod_register >> 16) & 0xFF, 16 * min(fields["last_level"], fields["highest_level"]))
     nux, nuy, nvx, nvy = numerators
     scaled = [scale(nux, fields["log2_width"]), scale(nuy, fields["log2_width"]),
               scale(nvx, fields["log2_height"]), scale(nvy, fields["log2_height"])]
@@ -547,6 +554,17 @@
     assert ring.write_pointer == 0 and ring.written == 0 and ring.discarded == 3
     nan = make_record([0, 0, 0, 0, 0, 0, 0, 0, 127 << 16], 1, 7, 7, 0)
     assert beat_keys([nan], make_slot(1, 1, 0))[0] == "rejected"
+
+    # per-primitive clamp: the example's level 4 against the record's byte and the LOD register
+    def clamped(spare, lod_register=LOD_RESET, last_level=10):
+        clamp_record = make_record([one_over_32, 0, 0, 0, one_over_32, 0, 0, 0, one], 0x1234, 10, 10, last_level,
+                                   spare=spare)
+        return (sample_key(clamp_record, 17, 3, lod_register) >> 24) & 15
+    assert clamp_byte() == 0 and clamp_byte(6, 6) == 0x96 and clamp_byte(9, 5) == 0xA9
+    assert clamped(0) == 4 and clamped(0, 0x00F08000) == 8 and clamped(0x93) == 4 and clamped(0x96) == 6
+    assert clamped(0xA9) == 5 and clamped(0x0C) == 10 and clamped(0x0C, last_level=2) == 2 and clamped(0xF0) == 0
+    assert clamped(0x32, 0x00F04800) == 4 and clamped(0x30, 0x00500000) == 4 and clamped(0x0F) == 10
+    assert clamped(0xC2, 0x00F00000) == 3 and clamped(0x0B, 0x00500000) == 5
     negative = make_record([0, 0, 0, 0, 0, 0, 0, 0, (1 << 23) | one], 1, 7, 7, 0)
     assert beat_keys([negative], make_slot(1, 1, 0))[0] == "rejected"
     assert beat_keys([negative], make_slot(1, 1, 5))[0] == "rejected"
