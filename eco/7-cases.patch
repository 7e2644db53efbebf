diff --git a/tests/cases/generate.py b/tests/cases/generate.py
index f5f3a51..4073df4 100644
--- a/tests/cases/generate.py
+++ b/tests/cases/generate.py
@@ -26,9 +26,11 @@ OP_VALID = 9
 OP_END = 10
 OP_HOLD = 11
 NO_ACK = 0xFFFFFFFF
+FIRE_IGNORED = 0xFFFF      # OP_FIRE address of fire in reset
+FIRE_HELD = 0xFFFE         # and of fire under CTRL.fire_hold
 
 RUNS = ("workload", "backpressure", "reset_acquire", "reset_compute", "reset_readout", "registers",
-        "early", "gate", "saturate", "geometry", "stall", "refuse")
+        "early", "gate", "saturate", "geometry", "stall", "hold", "refuse")
 
 FILTER_DELAY = 20          # pulse start to the peak of the band outputs, in samples
 POWER_ON_RELEASE = 16      # first cycle after the power-on reset
@@ -141,6 +143,8 @@ class Case:
     def fire_earliest(self, delay=0):
         cycle = self.block.earliest_strobe() + delay
         strobe = self.block.fire(cycle)
+        if strobe is None:
+            raise AssertionError("%s: fire at %d is no strobe" % (self.name, cycle))
         if delay >= 0 and not strobe.accepted:
             raise AssertionError("%s: strobe at %d not accepted" % (self.name, cycle))
         return strobe
@@ -232,7 +236,9 @@ class Case:
         for strobe in block.strobes:
             add(strobe.cycle, OP_FIRE, flags=int(strobe.accepted), address=strobe.index)
         for cycle in block.ignored:
-            add(cycle, OP_FIRE, flags=0, address=0xFFFF)
+            add(cycle, OP_FIRE, flags=0, address=FIRE_IGNORED)
+        for cycle in block.held:
+            add(cycle, OP_FIRE, flags=0, address=FIRE_HELD)
         for cycle, mode, seed, percent in block.ready[1:]:
             add(cycle, OP_READY, flags=mode, data=seed, mask=percent)
         for frame, figure in self.measures:
@@ -285,6 +291,9 @@ class Case:
         text.append("strobes: cycle firing accepted reason")
         for strobe in block.strobes:
             text.append("  %8d %2d %d %s" % (strobe.cycle, strobe.index, strobe.accepted, strobe.reason))
+        if block.held:
+            text.append("fire under CTRL.fire_hold: %d cycles, %d to %d"
+                        % (len(block.held), block.held[0], block.held[-1]))
         text.append("firings: strobe firing gate offset window compute_start release first")
         for frame in block.frames:
             for firing in frame.firings:
@@ -705,14 +714,14 @@ STATUS_FIELDS = {"dropped": (0, 1), "refused": (1, 1), "index": (4, 4), "acquiri
 
 def exact(interval, what):
     if interval.lo != interval.hi:
-        raise AssertionError("refuse run: %s is not exact: %s" % (what, interval))
+        raise AssertionError("%s is not exact: %s" % (what, interval))
     return interval.lo
 
 
 def planned_write(block, cycle, address, data, refused):
     transfer = block.write(cycle, address, data)
     if transfer.refused != refused:
-        raise AssertionError("refuse run: write to 0x%03x starting in %d %s" % (
+        raise AssertionError("write to 0x%03x starting in %d %s" % (
             address, cycle, "accepted, planned refused" if refused else "refused, planned accepted"))
     return transfer
 
@@ -727,7 +736,7 @@ def planned_status(block, cycle, **fields):
         low, width = STATUS_FIELDS[name]
         field = ((1 << width) - 1) << low
         if transfer.mask & field != field or (transfer.data & field) >> low != value:
-            raise AssertionError("refuse run: STATUS read starting in %d gives %s %s (mask %08x), planned %d" % (
+            raise AssertionError("STATUS read starting in %d gives %s %s (mask %08x), planned %d" % (
                 cycle, name, (transfer.data & field) >> low, transfer.mask, value))
     return transfer
 
@@ -735,7 +744,7 @@ def planned_status(block, cycle, **fields):
 def read_back(block, cycle, address, written, accepted):
     transfer = block.read(cycle, address)
     if (transfer.data == written) != accepted:
-        raise AssertionError("refuse run: 0x%03x reads %x after %s write of %x" % (
+        raise AssertionError("0x%03x reads %x after %s write of %x" % (
             address, transfer.data, "an accepted" if accepted else "a refused", written))
     return transfer
 
@@ -744,8 +753,8 @@ def dropped_strobes(case, cycle, count):
     """count strobes in consecutive cycles from cycle, each dropped."""
     for offset in range(count):
         strobe = case.fire(cycle + offset)
-        if strobe.accepted:
-            raise AssertionError("refuse run: strobe at %d accepted" % strobe.cycle)
+        if strobe is None or strobe.accepted:
+            raise AssertionError("fire at %d is not a dropped strobe" % (cycle + offset))
 
 
 def gap_writes(block, firing, phases, address):
@@ -763,7 +772,7 @@ def run_refuse(case):
         raise SystemExit("refuse run: the compute end is given at LANES %s only" % sorted(TERM_START))
     cycle = block.first_cycle_after_reset()
     identity = block.read(cycle, tfm.ADDR_ID)
-    if identity.data != 0x7F4D0002:
+    if identity.data != 0x7F4D0003:
         raise AssertionError("refuse run: ID 0x%08x" % identity.data)
     end = case.setup(identity.ack + 1, setup_writes(WORKLOAD_GRID))
     gain = tfm.ADDR_GAIN + REFUSE_GAIN_ROW
@@ -1014,6 +1023,330 @@ def run_refuse(case):
     workload_scene(case)
 
 
+# STROBE HOLD
+# Every CTRL write that sets or clears fire_hold is placed against fire at
+# a known offset from its start t. The hold is in force from the write's
+# acknowledge in t + 3.
+
+HOLD_SET = tfm.FIRE_HOLD | 0x1      # adc_en stays high
+HOLD_CLEAR = 0x1
+HOLD_OFFSETS = range(-3, 7)
+HOLD_CASE = 26                      # cycles from one offset's write to the next
+RELOAD_GRID = (-280, 0x28, -432, 0x1C, 400, 0x28)
+
+
+def planned_fire(case, cycle, taken):
+    strobe = case.fire(cycle)
+    if (strobe is not None) != taken:
+        raise AssertionError("fire at %d %s" % (cycle, "held, planned a strobe" if taken else "a strobe, planned held"))
+    return strobe
+
+
+def planned_read(block, cycle, address, value):
+    transfer = block.read(cycle, address)
+    if transfer.data != value or transfer.mask != 0xFFFFFFFF:
+        raise AssertionError("0x%03x read from %d gives %x, planned %x" % (address, cycle, transfer.data, value))
+    return transfer
+
+
+def hold_write(case, start, value, offsets=()):
+    """A CTRL write from start with fire high at each offset from start; returns the strobes that count."""
+    block = case.block
+    before = block.registers_at(start).fire_hold()
+    after = bool(value & tfm.FIRE_HOLD)
+    strobes = []
+    for offset in sorted(offset for offset in offsets if offset < 0):
+        strobes.append(planned_fire(case, start + offset, not before))
+    planned_write(block, start, tfm.ADDR_CTRL, value, False)
+    for offset in sorted(offset for offset in offsets if offset >= 0):
+        held = after if offset >= REGISTER_LATENCY else before
+        strobes.append(planned_fire(case, start + offset, not held))
+    return [strobe for strobe in strobes if strobe is not None]
+
+
+def hold_offset(case, start, value, offset, counts):
+    """One offset of the sweep, with every strobe dropped; counts holds the index and DROP_COUNT."""
+    block = case.block
+    strobes = hold_write(case, start, value, [offset] if offset < SPACING else [])
+
+    # the read after the acknowledge shows every strobe up to t + 3
+    planned_status(block, start + SPACING, index=(counts["index"] + len(strobes)) % 16, refused=0)
+    if offset >= SPACING:
+        strobe = planned_fire(case, start + offset, not value & tfm.FIRE_HOLD)
+        strobes += [strobe] if strobe else []
+    if any(strobe.accepted for strobe in strobes):
+        raise AssertionError("sweep strobe at %d accepted" % strobes[0].cycle)
+    counts["index"] = (counts["index"] + len(strobes)) % 16
+    counts["drops"] += len(strobes)
+    planned_read(block, start + 10, tfm.ADDR_DROP_COUNT, counts["drops"])
+    planned_write(block, start + 14, tfm.ADDR_STATUS, 0x1, False)
+    planned_status(block, start + 18, index=counts["index"], dropped=0, refused=0)
+    if value & tfm.FIRE_HOLD:
+        planned_fire(case, start + 22, False)
+    return start + HOLD_CASE
+
+
+def reload_writes(grid):
+    """Grid and tables of the reload, then its gains, GATE and PROBE_OFFSET."""
+    pairs = setup_writes(grid, gains=gain_table(slope=2))
+    directivity = dict(zip(range(tfm.ADDR_DIR, tfm.ADDR_DIR + 64), reload_directivity()))
+    return [(address, directivity.get(address, value)) for address, value in pairs]
+
+
+def reload_directivity():
+    return [value * 3 // 4 for value in directivity_table()]
+
+
+def run_hold(case):
+    block = case.block
+    cycle = block.first_cycle_after_reset()
+    cycle = planned_read(block, cycle, tfm.ADDR_ID, 0x7F4D0003).ack + 1
+    cycle = planned_read(block, cycle, tfm.ADDR_CTRL, 0x1).ack + 1
+    end = case.setup(cycle, setup_writes(WORKLOAD_GRID))
+
+    # BEFORE THE FIRST FRAME
+    # CTRL written with ones above bit 2, as a release 1.1 driver may, holds
+    # every strobe. A held fire in t + 3 refuses no table write from t + 4.
+    start = end + 4
+    hold_write(case, start, 0xFFFFFFFD, (3,))
+    table = tfm.ADDR_DIR + 5
+    planned_write(block, start + SPACING, table, directivity_table()[5] ^ 0x1, False)
+    for position in range(16):
+        planned_fire(case, start + 40 + 50 * position, False)
+    cycle = start + 40 + 50 * 16
+    planned_status(block, cycle, index=0, dropped=0, refused=0, acquiring=0)
+    planned_read(block, cycle + SPACING, tfm.ADDR_DROP_COUNT, 0)
+    planned_read(block, cycle + 2 * SPACING, tfm.ADDR_CTRL, HOLD_SET)
+    read_back(block, cycle + 3 * SPACING, table, directivity_table()[5] ^ 0x1, True)
+    hold_write(case, cycle + 4 * SPACING, HOLD_CLEAR)
+    case.note("Before frame A: CTRL written 0xFFFFFFFD at %d, 16 fires held, a DIR write from t + 4 accepted." % start)
+
+    # FRAME A
+    # the first strobe in t + 2 of the setting write is taken, fire in t + 3 is held,
+    # and a table write from t + 4 is refused by the index
+    start = cycle + 5 * SPACING + 8
+    first, = hold_write(case, start, HOLD_SET, (2, 3))
+    if not first.accepted:
+        raise AssertionError("frame A's first strobe dropped")
+    planned_write(block, start + SPACING, table, 0x33, True)
+    planned_status(block, start + 2 * SPACING, index=1, acquiring=1, dropped=0, refused=1)
+    planned_read(block, start + 3 * SPACING, tfm.ADDR_CTRL, HOLD_SET)
+    clear_refused(block, start + 4 * SPACING)
+    hold_write(case, start + 5 * SPACING, HOLD_CLEAR, (0, 1, 2))
+    planned_status(block, start + 6 * SPACING, index=1, dropped=0, refused=0)
+    planned_read(block, start + 7 * SPACING, tfm.ADDR_DROP_COUNT, 0)
+
+    # one offset a case around each edge, every strobe dropped in firing 0's window
+    counts = {"index": 1, "drops": 0}
+    cycle = start + 40 + 4 * SPACING
+    for offset in HOLD_OFFSETS:
+        cycle = hold_offset(case, cycle, HOLD_SET, offset, counts)
+        cycle = hold_offset(case, cycle, HOLD_CLEAR, offset, counts)
+    if block.firings[-1].compute_start.lo <= cycle:
+        raise AssertionError("hold sweep runs past firing 0's window")
+
+    # the clearing write's t + 3 is the earliest accepted cycle of firing 11, t + 2 is held
+    earliest = block.earliest_strobe()
+    hold_write(case, earliest - 300, HOLD_SET)
+    planned_fire(case, earliest - 200, False)
+    strobes = hold_write(case, earliest - 3, HOLD_CLEAR, (2, 3))
+    if [(strobe.cycle, strobe.index, strobe.accepted) for strobe in strobes] != [(earliest, 11, True)]:
+        raise AssertionError("firing 11 not taken at the clearing write's acknowledge")
+    case.frame_earliest(4)
+    case.note("Frame A: first strobe in t + 2 of the setting write, %d sweep cases from %d, firing 11 in t + 3 of"
+              % (2 * len(HOLD_OFFSETS), start + 40 + 4 * SPACING))
+    case.note("the clearing write at %d, its earliest accepted cycle." % earliest)
+
+    # FRAME B
+    # held part-way at index 7 while firing 6 runs on, then at index 15
+    zero = case.fire_earliest()
+    planned_write(block, zero.cycle + 20, tfm.ADDR_DROP_COUNT, 0, False)
+    dropped_strobes(case, zero.cycle + 100, 5)
+    planned_write(block, zero.cycle + 120, tfm.ADDR_STATUS, 0x1, False)
+    sixth = case.fire_earliest()
+
+    # the hold set and cleared by read, modify and write, so adc_en stays
+    start = sixth.cycle + 50
+    held_from = start + REGISTER_LATENCY
+    control = planned_read(block, start - SPACING, tfm.ADDR_CTRL, HOLD_CLEAR).data
+    hold_write(case, start, control | tfm.FIRE_HOLD)
+    for cycle in range(start + REGISTER_LATENCY, start + REGISTER_LATENCY + 64):
+        planned_fire(case, cycle, False)
+    planned_status(block, start + 70, index=7, acquiring=1, dropped=0)
+    planned_read(block, start + 74, tfm.ADDR_DROP_COUNT, 5)
+    earliest = block.earliest_strobe()
+    for cycle in (earliest - 1, earliest, earliest + 1):
+        planned_fire(case, cycle, False)
+    firing = block.firings[-1]
+    cycle = max(firing.compute_end.hi, earliest) + 8
+    planned_status(block, cycle, index=7, acquiring=0, computing=0, reading=0, dropped=0, refused=0)
+    planned_read(block, cycle + SPACING, tfm.ADDR_DROP_COUNT, 5)
+
+    # the open frame keeps the tables locked under the hold
+    planned_write(block, cycle + 2 * SPACING, tfm.ADDR_DIR + 20, 0x21, True)
+    read_back(block, cycle + 3 * SPACING, tfm.ADDR_DIR + 20, 0x21, False)
+    planned_status(block, cycle + 4 * SPACING, index=7, refused=1)
+    clear_refused(block, cycle + 5 * SPACING)
+    for position in range(8):
+        planned_fire(case, cycle + 6 * SPACING + 37 * position, False)
+    start = cycle + 6 * SPACING + 300
+    control = planned_read(block, start - SPACING, tfm.ADDR_CTRL, HOLD_SET).data
+    seventh, = hold_write(case, start, control & ~tfm.FIRE_HOLD, (2, 3))
+    if not seventh.accepted or seventh.index != 7:
+        raise AssertionError("frame B does not resume with firing 7")
+    planned_status(block, start + 8, index=8, acquiring=1, dropped=0)
+    dropped_strobes(case, seventh.cycle + 100, 7)
+
+    # firing 15 held at its earliest cycle: no readout-only pass, the frame stays open
+    hold_write(case, seventh.cycle + 300, HOLD_SET)
+    earliest = block.earliest_strobe()
+    planned_fire(case, earliest, False)
+    cycle = max(block.firings[-1].compute_end.hi, earliest) + 8
+    planned_status(block, cycle, index=15, acquiring=0, computing=0, reading=0)
+    last, = hold_write(case, cycle + 100, HOLD_CLEAR, (3,))
+    if not last.accepted or last.index != 15:
+        raise AssertionError("frame B does not end with firing 15")
+    planned_status(block, cycle + 108, index=0, acquiring=1)
+    case.note("Frame B: firings 0 and 6, the hold from %d in firing 6's window and fire under it for 64 cycles"
+              % held_from)
+    case.note("and at firing 7's earliest cycle; a table write refused in the held frame; firing 7 in t + 3 of")
+    case.note("the clearing write, and firing 15 held at its earliest cycle, then taken at %d." % last.cycle)
+
+    # FRAME C
+    # the host holds strobes after firing 15, waits for its compute and reloads the tables
+    case.fire_earliest()
+    dropped_strobes(case, block.strobes[-1].cycle + 100, 14)
+    last = case.fire_earliest()
+    firing = block.firings[-1]
+    start = last.cycle + 1
+    hold_write(case, start, HOLD_SET, (3, 4, 5))
+    next_frame = block.earliest_strobe()
+    planned_status(block, firing.compute_start.hi + 100, index=0, acquiring=0, computing=1, reading=1)
+    poll = firing.compute_end.hi + 4
+    held = set(range(firing.compute_start.hi + 200, firing.compute_end.hi, 400))
+    if next_frame < poll:
+        held.add(next_frame)
+    for cycle in sorted(held):
+        planned_fire(case, cycle, False)
+    polled = planned_status(block, poll, index=0, acquiring=0, computing=0)
+
+    # fire under the hold in every cycle of the first table writes, which
+    # cover the next frame's earliest strobe where it comes after the poll
+    cycle = polled.ack + 1
+    burst = cycle + 48
+    if next_frame >= burst:
+        raise AssertionError("next frame's earliest strobe at %d after the burst" % next_frame)
+    for address, value in reload_writes(RELOAD_GRID):
+        written = planned_write(block, cycle, address, value, False)
+        for busy in range(cycle, min(written.ack + 1, burst)):
+            planned_fire(case, busy, False)
+        cycle = written.ack + 1
+    planned_status(block, cycle, index=0, refused=0, reading=0)
+    read_back(block, cycle + SPACING, tfm.ADDR_PIX_DX, RELOAD_GRID[3], True)
+    read_back(block, cycle + 2 * SPACING, tfm.ADDR_DIR, reload_directivity()[0], True)
+    start = cycle + 3 * SPACING + 40
+    first, = hold_write(case, start, HOLD_CLEAR, (2, 3))
+    if not first.accepted or first.index != 0:
+        raise AssertionError("frame D does not start at the clearing write")
+    case.note("Frame C: firings 0 and 15, the hold set in the cycle after firing 15's strobe; grid, DIR, TRANS and")
+    case.note("GAIN written after its compute under the hold, with fire high for the first 48 cycles.")
+
+    # FRAME D
+    # the first frame on the reloaded tables
+    dropped_strobes(case, first.cycle + 100, 14)
+    case.fire_earliest()
+    reloaded = len(block.frames) - 1
+
+    def check(case):
+        before = block.frames[reloaded - 1].firings[0].registers
+        after = block.frames[reloaded].firings[0].registers
+        if before.pix_dx != WORKLOAD_GRID[3] or after.pix_dx != RELOAD_GRID[3]:
+            raise AssertionError("frame D does not use the reloaded grid")
+        if after.directivity == before.directivity or after.gain == before.gain:
+            raise AssertionError("frame D does not use the reloaded tables")
+        if block.frames[reloaded].beats == block.frames[reloaded - 1].beats:
+            raise AssertionError("frames C and D stream the same image")
+
+    case.extra_checks.append(check)
+    case.note("Frame D: firing 0 in t + 3 of the clearing write, firing 15 at its earliest, on the new tables.")
+
+    # FRAME E
+    # the hold set part-way, then reset, which clears it
+    zero = case.fire_earliest()
+    dropped_strobes(case, zero.cycle + 100, 3)
+    start = zero.cycle + 200
+    hold_write(case, start, HOLD_SET)
+    planned_read(block, start + SPACING, tfm.ADDR_CTRL, HOLD_SET)
+    planned_fire(case, start + 12, False)
+    firing = block.firings[-1]
+    assert_cycle = firing.compute_start.hi + 500
+    planned_fire(case, assert_cycle - 10, False)
+    release = assert_cycle + 6
+    block.reset(assert_cycle, release)
+    planned_read(block, release, tfm.ADDR_CTRL, 0x1)
+    zero = planned_fire(case, release, True)
+    if not zero.accepted or zero.index != 0:
+        raise AssertionError("first strobe after reset not accepted as firing 0")
+    planned_status(block, release + SPACING, index=1, acquiring=1, dropped=0, refused=0)
+    case.note("Frame E: hold set at index 4, reset at %d in firing 0's compute; CTRL reads 1 in the first cycle"
+              % assert_cycle)
+    case.note("after reset, and a strobe there starts frame F.")
+
+    # FRAME F
+    # fire in every cycle across each edge, and writes of the value already held
+    planned_read(block, release + 2 * SPACING, tfm.ADDR_DROP_COUNT, 0)
+    start = release + 40
+    strobes = hold_write(case, start, HOLD_SET, range(-2, 7))
+    if [strobe.cycle - start for strobe in strobes] != [-2, -1, 0, 1, 2]:
+        raise AssertionError("burst across the setting write")
+    planned_status(block, start + 8, index=6, dropped=1)
+    planned_read(block, start + 12, tfm.ADDR_DROP_COUNT, 5)
+    start += 40
+    if hold_write(case, start, HOLD_SET, range(-1, 5)):
+        raise AssertionError("a second setting write lets a strobe through")
+    start += 40
+    strobes = hold_write(case, start, HOLD_CLEAR, range(-2, 7))
+    if [strobe.cycle - start for strobe in strobes] != [3, 4, 5, 6]:
+        raise AssertionError("burst across the clearing write")
+    planned_status(block, start + 10, index=10)
+    planned_read(block, start + 14, tfm.ADDR_DROP_COUNT, 9)
+    start += 40
+    if len(hold_write(case, start, HOLD_CLEAR, (0, 2, 3))) != 3:
+        raise AssertionError("a second clearing write holds a strobe")
+    planned_status(block, start + 8, index=13)
+    dropped_strobes(case, start + 20, 2)
+    case.fire_earliest()
+    near_scene(case)
+    case.note("Frame F on the reset grid: fire in every cycle from t - 2 to t + 6 of a setting and of a clearing")
+    case.note("write, then a second write of each value, firing 15 at its earliest.")
+
+    # CTRL BITS
+    # after the last readout, because adc_en and adc_sync move the capture
+    cycle = block.readout_end(block.frames[-1]).hi + 20
+    for value in (0x0, 0x4, 0x6, 0x7, 0xFFFFFFFF, 0xFFFFFFFB, 0x2, 0x3, 0x5, 0x1):
+        written = planned_write(block, cycle, tfm.ADDR_CTRL, value, False)
+        if value & tfm.FIRE_HOLD:
+            planned_fire(case, written.ack, False)
+        cycle = planned_read(block, written.ack + 1, tfm.ADDR_CTRL, value & 0x5).ack + 1
+    planned_status(block, cycle, index=0, dropped=1, refused=0, acquiring=0, computing=0, reading=0)
+    planned_read(block, cycle + SPACING, tfm.ADDR_DROP_COUNT, 14)
+    planned_read(block, cycle + 2 * SPACING, tfm.ADDR_ID, 0x7F4D0003)
+
+    # a setting write cut by reset in its t + 2 never takes effect
+    flight = block.write(cycle + 3 * SPACING, tfm.ADDR_CTRL, HOLD_SET)
+    assert_cycle = flight.start + 2
+    release = assert_cycle + 5
+    block.reset(assert_cycle, release)
+    if flight.ack is not None:
+        raise AssertionError("CTRL write in flight at reset acknowledged")
+    planned_read(block, release, tfm.ADDR_CTRL, 0x1)
+    planned_fire(case, release, True)
+    planned_status(block, release + SPACING, index=1, acquiring=1)
+    workload_scene(case)
+    case.note("CTRL written with every combination of bits 0 to 2 and read back, fire held after each hold.")
+    case.note("A setting write cut by reset at %d in its t + 2, and a strobe taken after the reset." % assert_cycle)
+
+
 BUILDERS = {
     "workload": run_workload,
     "backpressure": run_backpressure,
@@ -1028,6 +1361,7 @@ BUILDERS = {
     "stall": run_stall,
     "refuse": run_refuse,
     "single_frame": run_single_frame,
+    "hold": run_hold,
 }
 
 
diff --git a/tests/test_model.py b/tests/test_model.py
index eaeef13..b3d58ae 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -196,3 +196,80 @@ def test_write_given_before_strobe():
     block.fire(16)
     assert block.transfers[-1].refused
     assert block.registers.pix_z0 == 0
+
+
+def test_hold_set_edge():
+    # CTRL write from 100, acknowledged in 103: fire in 102 is a strobe, fire in 103 is held
+    block = Block(5)
+    block.write(100, tfm.ADDR_CTRL, 0x5)
+    assert block.fire(102).accepted
+    assert block.fire(103) is None
+    assert block.held == [103]
+    # a read from 104 samples 105, where strobe 102 shows index 1 and acquiring
+    assert block.read(104, tfm.ADDR_STATUS).data == 0x110
+    assert block.read(108, tfm.ADDR_CTRL).data == 0x5
+    block = Block(5)
+    block.write(100, tfm.ADDR_CTRL, 0x5)
+    assert block.fire(103) is None
+    assert block.read(104, tfm.ADDR_STATUS).data == 0
+    assert block.read(108, tfm.ADDR_DROP_COUNT).data == 0
+
+
+def test_hold_clear_edge():
+    # set in 19, cleared by a write from 100 in 103: fire in 102 is held, fire in 103 is firing 0
+    block = Block(5)
+    block.write(16, tfm.ADDR_CTRL, 0x5)
+    assert block.fire(50) is None
+    block.write(100, tfm.ADDR_CTRL, 0x1)
+    assert block.fire(102) is None
+    strobe = block.fire(103)
+    assert (strobe.index, strobe.accepted) == (0, True)
+    assert block.firings[-1].window == 105
+    assert block.read(104, tfm.ADDR_STATUS).data == 0x110
+
+
+def test_held_frame_resumes():
+    # firing 0 at 16: cs = 2081, e = 5381, R = 2081 + 3277 + 40 = 5398, and pair 0 from 5401
+    # gives firing 1's earliest strobe in 5401 - 8 = 5393
+    block = Block(5)
+    block.fire(16)
+    block.write(100, tfm.ADDR_CTRL, 0x5)
+    assert block.earliest_strobe() == 5393
+    assert block.fire(5393) is None
+    # index 1 stays, nothing runs, nothing dropped, and the open frame refuses a table write
+    assert block.read(5400, tfm.ADDR_STATUS).data == 0x010
+    assert block.read(5404, tfm.ADDR_DROP_COUNT).data == 0
+    assert block.write(5408, tfm.ADDR_DIR, 0x40).refused
+    assert block.read(5412, tfm.ADDR_STATUS).data == 0x012
+    # cleared in 5419: fire there is firing 1 of the same frame, window at 5425
+    block.write(5416, tfm.ADDR_CTRL, 0x1)
+    strobe = block.fire(5419)
+    assert (strobe.index, strobe.accepted) == (1, True)
+    firing = block.firings[-1]
+    assert (firing.window, firing.first) == (5425, False)
+
+
+def test_hold_read_back():
+    # bit 1 reads 0, bits above 2 are dropped, reset clears the hold
+    block = Block(5)
+    cycle = 16
+    for data, value in ((0xFFFFFFFF, 0x5), (0x6, 0x4), (0x3, 0x1), (0x4, 0x4)):
+        block.write(cycle, tfm.ADDR_CTRL, data)
+        assert block.read(cycle + 4, tfm.ADDR_CTRL).data == value
+        cycle += 8
+    assert block.fire(100) is None
+    block.reset(200, 203)
+    assert block.read(203, tfm.ADDR_CTRL).data == 0x1
+    assert block.fire(203).accepted
+    assert block.read(207, tfm.ADDR_ID).data == 0x7F4D0003
+
+
+def test_held_fire_refuses_no_write():
+    # a strobe in 20 would show index 1 in 22, the deciding cycle of the DIR write
+    block = Block(5)
+    block.write(16, tfm.ADDR_CTRL, 0x5)
+    table = block.write(20, tfm.ADDR_DIR, 0x40)
+    for cycle in range(20, 24):
+        assert block.fire(cycle) is None
+    assert not table.refused
+    assert block.read(24, tfm.ADDR_DIR).data == 0x40
