diff --git a/model/block.py b/model/block.py
index eb40999..be5a9ca 100644
--- a/model/block.py
+++ b/model/block.py
@@ -125,6 +125,7 @@ class Block:
         self.frames = []
         self.ready = [(0, 1, 0, 0)]   # (cycle, mode, seed, percent); mode 0 low, 1 high, 2 random
         self.ignored = []
+        self.held = []             # fire high while CTRL.fire_hold is 1
         self.port_free = release
         self.now = 0
         self.index = 0
@@ -441,11 +442,17 @@ class Block:
         return strobe
 
     def fire(self, cycle):
-        """A strobe in cycle; returns the Strobe record."""
+        """fire high in cycle; returns the Strobe record, or None when it is no strobe."""
         self._advance(cycle)
         if self.in_reset(cycle) or cycle < self.first_cycle_after_reset():
             self.ignored.append(cycle)
             return None
+
+        # A CTRL write acknowledged in this cycle already counts, so the
+        # hold is read from the registers as they stand in the cycle itself.
+        if self.registers_at(cycle).fire_hold():
+            self.held.append(cycle)
+            return None
         index = self.index
         self.index = (self.index + 1) % 16
         registers = self.registers_at(cycle + 1)
diff --git a/model/tfm.py b/model/tfm.py
index 4b0af45..e23d793 100644
--- a/model/tfm.py
+++ b/model/tfm.py
@@ -40,7 +40,9 @@ ADDR_PIX_DZ = 0x00B
 ADDR_DIR = 0x040
 ADDR_TRANS = 0x080
 ADDR_GAIN = 0x0C0
-BLOCK_ID = 0x7F4D0002
+BLOCK_ID = 0x7F4D0003
+CTRL_BITS = 0x5          # adc_sync reads 0
+FIRE_HOLD = 0x4
 
 # REFUSED WRITES
 TABLE_WRITE = "table"
@@ -109,7 +111,7 @@ class Registers:
         """Apply a write to a static register; returns False for the live status registers."""
         data &= 0xFFFFFFFF
         if address == ADDR_CTRL:
-            self.ctrl = data & 0x1
+            self.ctrl = data & CTRL_BITS
         elif address == ADDR_GATE:
             self.gate = data & 0xFF
         elif address == ADDR_PROBE_OFFSET:
@@ -166,6 +168,9 @@ class Registers:
             return None
         return 0
 
+    def fire_hold(self):
+        return bool(self.ctrl & FIRE_HOLD)
+
     def band_gains(self):
         """GAIN[iz][b] as a 32 x 4 array."""
         return np.array([[(word >> (8 * band)) & 0xFF for band in range(BANDS)] for word in self.gain],
