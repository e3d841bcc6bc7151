--- a/model/vtf_model.py
+++ b/model/vtf_model.py
@@ -516,6 +516,31 @@
         self.written += 1
 
 
+class Control:
+    """CTRL on the register clock: ENABLE, STOP_ON_ERROR and the clear of ENABLE by an error response."""
+
+    def __init__(self):
+        self.enable = False
+        self.stop_on_error = False
+
+    def cycle(self, data=None, strobe=0xF, error=False, reset=False):
+        """One register cycle with an optional CTRL write and whether an error response was counted in it."""
+        if reset:
+            self.enable = False
+            self.stop_on_error = False
+            return
+        # STOP_ON_ERROR as it stood before the write decides, and the clear wins over the written ENABLE
+        stop = self.stop_on_error
+        if data is not None and strobe & 1:
+            self.enable = bool(data & 1)
+            self.stop_on_error = bool(data & 2)
+        if stop and error:
+            self.enable = False
+
+    def read(self):
+        return int(self.stop_on_error) << 1 | int(self.enable)
+
+
 def self_test():
     """Check the worked example of the plan and a few fixed points; raises AssertionError on a fault."""
     one_over_32 = (58 << 16)
@@ -594,6 +619,23 @@
     assert all(banks.lookup(key << 24) == "hit" for key in colliding)
     full = Banks()
     assert [full.lookup(key << 24, True) for key in colliding] == ["new"] * 5 + ["lost"] * 2
+    control = Control()
+    control.cycle(data=1)
+    control.cycle(error=True)
+    assert control.read() == 1
+    control.cycle(data=3, error=True)
+    assert control.read() == 3
+    control.cycle(error=True)
+    assert control.read() == 2
+    control.cycle(error=True)
+    assert control.read() == 2
+    control.cycle(data=1, error=True)
+    assert control.read() == 0
+    control.cycle(data=3, strobe=0xE)
+    assert control.read() == 0
+    control.cycle(data=3)
+    control.cycle(reset=True)
+    assert control.read() == 0
     return True
 
 
