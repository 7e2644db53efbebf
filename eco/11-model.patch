diff --git a/model/tfm.py b/model/tfm.py
--- a/model/tfm.py
+++ b/model/tfm.py
@@ -6,11 +6,16 @@
 ELEMENTS = 16
 PARTITIONS = 4
 BANDS = 4
-PIXELS = 1024
-COLUMNS = 32
+ROWS = 32                  # depth rows, one GAIN word each
+PIXELS = 1024              # release 1.4's image, the default everywhere
+COLUMNS = PIXELS // ROWS
 SAMPLES = 256
 TERMS = 16 * PIXELS
 
+# IMAGE SIZES
+# The 2K derivative forms 2,048 pixels in 64 columns and reads its own ID.
+BLOCK_IDS = {1024: 0x7F4D0003, 2048: 0x7F4D8001}
+
 # FILTER POLES, Q1.10
 POLE_RE = (930, 901, 863, 817)
 POLE_IM = (239, 331, 420, 504)
@@ -40,7 +45,7 @@
 ADDR_DIR = 0x040
 ADDR_TRANS = 0x080
 ADDR_GAIN = 0x0C0
-BLOCK_ID = 0x7F4D0003
+BLOCK_ID = BLOCK_IDS[PIXELS]
 CTRL_BITS = 0x5          # adc_sync reads 0
 FIRE_HOLD = 0x4
 
@@ -58,8 +63,25 @@
     return None
 
 
-def compute_cycles(lanes):
-    return -(-TERMS // lanes)
+def columns(pixels):
+    if pixels not in BLOCK_IDS:
+        raise ValueError("no image of %s pixels" % pixels)
+    return pixels // ROWS
+
+
+def terms(pixels):
+    """Terms per partition and firing."""
+    columns(pixels)
+    return 16 * pixels
+
+
+def block_id(pixels):
+    columns(pixels)
+    return BLOCK_IDS[pixels]
+
+
+def compute_cycles(lanes, pixels=PIXELS):
+    return -(-terms(pixels) // lanes)
 
 
 def sat(value, bits):
@@ -267,11 +289,11 @@
     return delay, weight, index
 
 
-def geometry(registers):
-    """Delay and weight of every pixel and element: two (1024 x 16) arrays."""
-    pixel = np.arange(PIXELS)
-    ix = pixel % COLUMNS
-    iz = pixel // COLUMNS
+def geometry(registers, pixels=PIXELS):
+    """Delay and weight of every pixel and element: two (pixels x 16) arrays."""
+    pixel = np.arange(pixels)
+    ix = pixel % columns(pixels)
+    iz = pixel // columns(pixels)
     x_pix = signed16(registers.pix_x0) + ix * signed16(registers.pix_dx)
     z_pix = registers.pix_z0 + iz * registers.pix_dz
     element = np.arange(ELEMENTS)
@@ -287,7 +309,7 @@
 def pixel_terms(delay, weight, transmitter, gate, probe_offset):
     """Partition-side address and pair weight of every pixel and element.
 
-    Returns (tx_delay, address, pair_weight), the last two as (1024 x 16).
+    Returns (tx_delay, address, pair_weight), the last two as (pixels x 16).
     Address is 0 where the term is out of the window.
     """
     tx_delay = sat(delay[:, transmitter] - 2 * (gate + probe_offset), 10)
@@ -301,7 +323,7 @@
 
 
 def lane_products(window, address, pair_weight):
-    """Products pI, pQ of every pixel, element and band: (1024 x 16 x 4 x 2).
+    """Products pI, pQ of every pixel, element and band: (pixels x 16 x 4 x 2).
 
     window is the element SRAM contents (16 elements x 256 samples x 4 bands x 2).
     """
@@ -315,13 +337,14 @@
 def lane_windows(products, lanes):
     """Band sums of every lane window of every partition.
 
-    products: (1024 x 16 x 4 x 2). Returns valid (partitions x windows x 4)
+    products: (pixels x 16 x 4 x 2). Returns valid (partitions x windows x 4)
     and sums (partitions x windows x 4 x 2), with term t = 16P + 4b + i.
     """
-    windows = compute_cycles(lanes)
+    pixels = products.shape[0]
+    windows = compute_cycles(lanes, pixels)
     valid = np.zeros((PARTITIONS, windows, BANDS), dtype=bool)
     sums = np.zeros((PARTITIONS, windows, BANDS, 2), dtype=np.int64)
-    term = np.arange(TERMS)
+    term = np.arange(terms(pixels))
     pixel = term // 16
     band = (term // 4) % 4
     lane_element = term % 4
@@ -333,14 +356,16 @@
     return valid, sums
 
 
-def accumulate_windows(valid, sums, lanes):
-    """Credit every band sum to its pixel, as the top does; returns c (1024 x 4 x 2)."""
+def accumulate_windows(valid, sums, lanes, pixels=PIXELS):
+    """Credit every band sum to its pixel, as the top does; returns c (pixels x 4 x 2)."""
     windows = valid.shape[1]
+    if windows != compute_cycles(lanes, pixels):
+        raise ValueError("%d windows for %d pixels at LANES %d" % (windows, pixels, lanes))
     total = sums.sum(axis=0)
-    contribution = np.zeros((PIXELS, BANDS, 2), dtype=np.int64)
+    contribution = np.zeros((pixels, BANDS, 2), dtype=np.int64)
     for k in range(windows):
         first_term = k * lanes
-        last_term = min(first_term + lanes, TERMS) - 1
+        last_term = min(first_term + lanes, terms(pixels)) - 1
         for band in range(BANDS):
             if not valid[0, k, band]:
                 continue
@@ -355,7 +380,7 @@
 
 
 def firing_contribution(products):
-    """c = (sum over the 16 elements of the products) >>> 5: (1024 x 4 x 2)."""
+    """c = (sum over the 16 elements of the products) >>> 5: (pixels x 4 x 2)."""
     return products.sum(axis=1) >> 5
 
 
@@ -370,15 +395,16 @@
 # READOUT
 
 def readout(image, gains):
-    """Beats of a frame: a list of 1024 64-bit integers."""
+    """Beats of a frame: one 64-bit integer a pixel, in pixel order."""
+    pixels = image.shape[0]
     magnitude = np.abs(image)
     larger = magnitude.max(axis=2)
     smaller = magnitude.min(axis=2)
     envelope = larger + (smaller >> 2) + (smaller >> 3)
-    row = np.arange(PIXELS) // COLUMNS
+    row = np.arange(pixels) // columns(pixels)
     amplitude = usat((envelope * gains[row]) >> 4, 16)
     beats = []
-    for pixel in range(PIXELS):
+    for pixel in range(pixels):
         word = 0
         for band in range(BANDS):
             word |= int(amplitude[pixel, band]) << (16 * band)
@@ -387,10 +413,11 @@
 
 
 def image_words(image):
-    """Image SRAM words per band: (4 x 512) 64-bit integers, as the accumulator stores them."""
-    words = np.zeros((BANDS, PIXELS // 2), dtype=object)
+    """Image SRAM words per band: (4 x pixels / 2) 64-bit integers, as the accumulator stores them."""
+    count = image.shape[0] // 2
+    words = np.zeros((BANDS, count), dtype=object)
     for band in range(BANDS):
-        for word in range(PIXELS // 2):
+        for word in range(count):
             value = 0
             for half in range(2):
                 pixel = 2 * word + half
diff --git a/model/block.py b/model/block.py
--- a/model/block.py
+++ b/model/block.py
@@ -20,9 +20,10 @@
 
 # BENCH ASSUMPTIONS
 # The specification gives no readout rate once img_ready returns after a
-# stall. The schedule assumes the last beat within DRAIN cycles of that
-# point, and the bench checks it.
-DRAIN = 2 * tfm.PIXELS + 64
+# stall. The schedule assumes the last beat within two cycles a pixel and
+# DRAIN_EXTRA more of that point, and the bench checks it.
+DRAIN_PER_PIXEL = 2
+DRAIN_EXTRA = 64
 QUIET_CONVERSIONS = 8      # zero samples after a reset, so that the first filtered sample does not matter
 
 
@@ -103,13 +104,17 @@
 
     Cycle c starts at rising edge c of the bench clock. The ADC pair counter
     sits at 7 before edge 0, so cap_pair(c) = (c - 1) mod 8. Events are given
-    in time order.
+    in time order. pixels is 1,024 for release 1.4 and 2,048 for the 2K
+    derivative.
     """
 
-    def __init__(self, lanes, release=16, stream=None):
+    def __init__(self, lanes, release=16, stream=None, pixels=tfm.PIXELS):
         self.lanes = lanes
-        self.compute = tfm.compute_cycles(lanes)
-        last_window = (tfm.TERMS - 1) // lanes
+        self.pixels = pixels
+        self.terms = tfm.terms(pixels)
+        self.drain = DRAIN_PER_PIXEL * pixels + DRAIN_EXTRA
+        self.compute = tfm.compute_cycles(lanes, pixels)
+        last_window = (self.terms - 1) // lanes
         start = TERM_START.get(lanes)
         if start is None:
             self.compute_end = Interval(last_window + LAST_WRITE_EXTRA, START_SLACK + last_window + LAST_WRITE_EXTRA)
@@ -253,7 +258,7 @@
     def expected_read(self, start, address):
         """Expected read data and the mask of bits that the model is sure of."""
         if address == tfm.ADDR_ID:
-            return tfm.BLOCK_ID, 0xFFFFFFFF
+            return tfm.block_id(self.pixels), 0xFFFFFFFF
         if address == tfm.ADDR_STATUS:
             return self.status(start)
         if address == tfm.ADDR_DROP_COUNT:
@@ -392,7 +397,7 @@
             assumed = True
             if lo >= begin:
                 lo = max(lo, end)
-            hi = max(hi, end + DRAIN)
+            hi = max(hi, end + self.drain)
         frame.readout_end = Interval(lo, hi)
         frame.assumed = assumed
         return frame.readout_end
@@ -404,7 +409,7 @@
             hi = last.compute_start.hi + START_SLACK + self.compute + 5 + READOUT_TAIL
             return lo, hi, False
         start = frame.readout_start
-        return start.lo + tfm.PIXELS - 1, start.hi + READOUT_ONLY_FIRST + tfm.PIXELS - 1, False
+        return start.lo + self.pixels - 1, start.hi + READOUT_ONLY_FIRST + self.pixels - 1, False
 
     def hold_last(self, frame, margin):
         """img_ready low for the frame's last beat until margin cycles after the latest cycle that the
@@ -533,7 +538,7 @@
                 if not earlier.abandoned and self.readout_end(earlier).hi >= lo:
                     raise Ambiguous("readout-only pass of frame %d behind the readout of frame %d"
                                     % (frame.number, earlier.number))
-        frame.beat_base = tfm.PIXELS * len(self.frames)
+        frame.beat_base = self.pixels * len(self.frames)
         self.frames.append(frame)
         self.frame = Frame(len(self.frames))
 
@@ -568,7 +573,7 @@
         outputs = tfm.filter_stream(samples, quiet)
         self.samples = samples
         self.outputs = outputs
-        image = np.zeros((tfm.PIXELS, tfm.BANDS, 2), dtype=np.int64)
+        image = np.zeros((self.pixels, tfm.BANDS, 2), dtype=np.int64)
         for frame in self.frames:
             self._check_refusals(frame)
             for firing in frame.firings:
@@ -590,7 +595,7 @@
         return np.transpose(data, (1, 0, 2, 3))
 
     def firing_terms(self, firing, registers):
-        delay, weight = tfm.geometry(registers)
+        delay, weight = tfm.geometry(registers, self.pixels)
         tx_delay, address, pair_weight = tfm.pixel_terms(delay, weight, firing.index, firing.gate, firing.offset)
         return delay, weight, tx_delay, address, pair_weight
 
@@ -598,7 +603,7 @@
         _, _, _, address, pair_weight = self.firing_terms(firing, registers)
         products = tfm.lane_products(self.window(firing), address, pair_weight)
         valid, sums = tfm.lane_windows(products, self.lanes)
-        contribution = tfm.accumulate_windows(valid, sums, self.lanes)
+        contribution = tfm.accumulate_windows(valid, sums, self.lanes, self.pixels)
         return contribution
 
     def _check_refusals(self, frame):
@@ -627,7 +632,11 @@
     # FIGURES
 
     def frame_limit(self):
-        return 16 * (2150 + tfm.TERMS // self.lanes)
+        # Release 1.4 rounds each firing's compute down, the derivative's requirement only the frame (139,257 at
+        # five lanes against 139,248).
+        if self.pixels == tfm.PIXELS:
+            return 16 * (2150 + self.terms // self.lanes)
+        return 16 * 2150 + 16 * self.terms // self.lanes
 
     def frame_bound(self, frame):
         """Latest last beat that the specification allows, as frame cycles."""
