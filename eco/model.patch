diff -ruN a/model/cpe_model.py b/model/cpe_model.py
--- a/model/cpe_model.py
+++ b/model/cpe_model.py
@@ -18,14 +18,18 @@
 ADDRESS_CONTROL = 0x001
 ADDRESS_PRBS_SEED = 0x002
 ADDRESS_THRESHOLD = (0x003, 0x004, 0x005)
+ADDRESS_SLIP_LIMIT = 0x006
 ADDRESS_VARIANCE = 0x008
 ADDRESS_ROW = 0x009
 ADDRESS_BEAT_COUNT = 0x00A
 ADDRESS_PACKET_COUNT = 0x00B
 ADDRESS_FRAME_COUNT = 0x00C
 ADDRESS_ERROR_FLAGS = 0x00D
+ADDRESS_SLIP_COUNT = 0x00E
 ADDRESS_TAP = 0x100
-READ_ONLY = {ADDRESS_ID, ADDRESS_VARIANCE, ADDRESS_ROW, ADDRESS_BEAT_COUNT, ADDRESS_PACKET_COUNT, ADDRESS_FRAME_COUNT}
+READ_ONLY = {ADDRESS_ID, ADDRESS_VARIANCE, ADDRESS_ROW, ADDRESS_BEAT_COUNT, ADDRESS_PACKET_COUNT, ADDRESS_FRAME_COUNT,
+             ADDRESS_SLIP_COUNT}
+REVISION = 1
 
 OPCODE_READ = 1
 OPCODE_WRITE = 2
@@ -39,11 +43,13 @@
 FLAG_READ_ONLY = 1 << 2
 FLAG_SOF_ON_PACKET = 1 << 3
 FLAG_VARIANCE_CLAMPED = 1 << 4
-FLAG_MASK = 0x1F
+FLAG_SLIP = 1 << 5
+FLAG_MASK = 0x3F
 
 CONTROL_RESET = 0xA0
 CONTROL_MASK = 0xF7
 PRBS_RESET = 0x7FFF
+SLIP_LIMIT_RESET = 0x400
 COUNT_MASK = 0xFFFFFFFF
 
 
@@ -102,7 +108,8 @@
 
 
 class Slot:
-    __slots__ = ("kind", "sof", "data", "beat", "counted", "restart", "s1", "s7", "e", "block", "mark", "output")
+    __slots__ = ("kind", "sof", "data", "beat", "counted", "restart", "s1", "s7", "e", "block", "mark", "output",
+                 "checked", "steps")
 
     def __init__(self, kind, sof, data):
         self.kind = kind                       # None for a bubble, else "symbol" or "packet"
@@ -116,6 +123,8 @@
         self.e = 0
         self.block = None                      # (D, E, B) when this beat ended a block
         self.output = None
+        self.checked = False                   # after the first in_sof after reset
+        self.steps = (0, 0)                    # d1 and d2
 
 
 class CpeSlice:
@@ -161,6 +170,9 @@
         self.seed = PRBS_RESET
         self.thresholds = list(cpe_coefficients.default_thresholds())
         self.taps = [[value & 0x3FF for value in row] for row in cpe_coefficients.default_taps()]
+        self.slip_limit = SLIP_LIMIT_RESET
+        self.slip = 0
+        self.slip_count = 0
 
     # CONFIGURATION FIELDS
     def block_log2(self):
@@ -211,6 +223,8 @@
 
         # The first in_sof after reset leaves every older entry invalid.
         record.beat = self.beat_total
+        record.checked = self.started
+        record.steps = (step1, step2)
         if record.sof and not self.started:
             self.started = True
             record.restart = True
@@ -233,7 +247,7 @@
     # PACKETS, CYCLE T+1
     def read_register(self, address):
         if address == ADDRESS_ID:
-            return 0xC5010000 | self.lanes
+            return 0xC5010000 | (REVISION << 8) | self.lanes
         if address == ADDRESS_CONTROL:
             return self.control
         if address == ADDRESS_PRBS_SEED:
@@ -252,6 +266,10 @@
             return self.frame_count
         if address == ADDRESS_ERROR_FLAGS:
             return self.flags
+        if address == ADDRESS_SLIP_LIMIT:
+            return self.slip_limit
+        if address == ADDRESS_SLIP_COUNT:
+            return self.slip_count
         if ADDRESS_TAP <= address < ADDRESS_TAP + 32:
             offset = address - ADDRESS_TAP
             return self.taps[offset >> 3][offset & 7]
@@ -270,6 +288,9 @@
             return value, ("threshold", address - ADDRESS_THRESHOLD[0], value)
         if address == ADDRESS_ERROR_FLAGS:
             return self.flags & ~data & FLAG_MASK, ("clear", data & FLAG_MASK)
+        if address == ADDRESS_SLIP_LIMIT:
+            value = data & 0xFFF
+            return value, ("slip_limit", value)
         offset = address - ADDRESS_TAP
         value = data & 0x3FF
         return value, ("tap", offset >> 3, offset & 7, value)
@@ -405,6 +426,17 @@
                     raised |= FLAG_VARIANCE_CLAMPED
                 variance_next = saturate(value, 0, 65535)
 
+        # slip compare
+        # The slip bit of cycle u + 7 is counted at the end of cycle u + 8.
+        comparing = number - 7
+        slip_next = 0
+        if self.slip:
+            raised |= FLAG_SLIP
+        if comparing >= self.first_slot:
+            current = self.slot(comparing)
+            if current.kind == "symbol" and current.checked and self.slip_limit:
+                slip_next = 1 if max(abs(step) for step in current.steps) >= self.slip_limit else 0
+
         # block counter and sums
         accumulating = number - 8
         accumulate = None
@@ -453,6 +485,9 @@
             self.out_valid = self.out_mark = self.out_sof = 0
 
         # end of cycle updates
+        if self.slip:
+            self.slip_count = (self.slip_count + 1) & COUNT_MASK
+        self.slip = slip_next
         if accumulate is not None:
             self.block_count, self.sum1, self.sum7, self.sum_steps = accumulate
         if variance_next is not None:
@@ -478,6 +513,8 @@
                 self.thresholds[update[1]] = update[2]
             elif target == "tap":
                 self.taps[update[1]][update[2]] = update[3]
+            elif target == "slip_limit":
+                self.slip_limit = update[1]
             elif target == "clear":
                 self.flags &= ~update[1]
         self.flags |= raised
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -171,7 +171,7 @@
 
 def check_identity(lanes=32, expected=None):
     if expected is None:
-        expected = 0xC5010000 | lanes
+        expected = 0xC5010100 | lanes
     outputs = cpe_model.run(lanes, reset_then([(1, 1, 1, 0, command(0x21, 1, 0x000))]))
     reply = replies(outputs)
     assert len(reply) == 1, "no reply"
@@ -192,7 +192,7 @@
         command(2, 1, 0x002),
         command(3, 2, 0x000, 5),
         command(4, 7, 0xFFF),
-        command(5, 1, 0x006),
+        command(5, 1, 0x007),
         command(6, 1, 0x00D),
         command(7, 2, 0x00D, 0x2),
         command(8, 1, 0x00D),
@@ -332,6 +332,141 @@
     return f"{changes} row changes in {len(beats)} beats, equal with gaps after block ends"
 
 
+# SLIP MONITOR
+def pilot_for(phase, known):
+    """A received pilot whose angle against the known point is exactly phase, or None."""
+    for value_i in range(-31, 32):
+        for value_q in range(-31, 32):
+            z_i = value_i * known[0] + value_q * known[1]
+            z_q = value_q * known[0] - value_i * known[1]
+            if cpe_model.angle(z_i, z_q) == phase:
+                return value_i, value_q
+    return None
+
+
+def steered(lanes, items):
+    """Run the model on reset, then items: ("beat", A, B, sof) with pilots at angles A and B, ("read", address),
+    ("write", address, data) or ("idle",). Returns {slot: reply value} with slots counted from the first item."""
+    inputs = [RESET, RESET, IDLE]
+    state = seed = cpe_model.PRBS_RESET
+    for number, item in enumerate(items):
+        if item[0] == "beat":
+            state, bits = cpe_model.prbs_steps(seed if item[3] else state, 4)
+            known_a = (-1 if bits[0] else 1, -1 if bits[1] else 1)
+            known_b = (-1 if bits[2] else 1, -1 if bits[3] else 1)
+            values = [(20, -20)] * lanes
+            values[0] = pilot_for(item[1], known_a)
+            values[lanes // 2] = pilot_for(item[2], known_b)
+            inputs.append((1, 1, 0, item[3], pack(values)))
+        elif item[0] == "read":
+            inputs.append((1, 1, 1, 0, command(number & 0xFF, 1, item[1])))
+        elif item[0] == "write":
+            inputs.append((1, 1, 1, 0, command(number & 0xFF, 2, item[1], item[2])))
+        else:
+            inputs.append(IDLE)
+    outputs = cpe_model.run(lanes, inputs + [IDLE] * (cpe_model.LATENCY + 2))
+    found = {}
+    for cycle, entry in enumerate(outputs):
+        if entry["out_valid"] and entry["out_mark"]:
+            found[cycle - cpe_model.LATENCY - 3] = entry["out_data"] >> 32
+    return found
+
+
+# 6-bit pilots give only some angles exactly. From 100, the steps of 600, 1200, 1500 and 2048 used below are
+# all reached.
+BASE = 100
+
+
+def steady(count, phase=BASE, sof=False):
+    return [("beat", phase, phase, sof)] * count
+
+
+def check_slip_reads(lanes=32):
+    """A slip in slot u is counted by reads from slot u + 8 on, and raises ERROR_FLAGS bit 5 in the same cycle."""
+    items = steady(1, sof=True) + steady(3)
+    u = len(items)
+    items += [("beat", BASE, BASE + 1500, 0)] + steady(6, BASE + 1500)
+    items += [("read", 0x00E), ("read", 0x00E), ("read", 0x00D), ("read", 0x00E)]
+    found = steered(lanes, items)
+    counts = [found[u + 7], found[u + 8], found[u + 10]]
+    assert counts == [0, 1, 1], f"SLIP_COUNT in slots u + 7, u + 8 and u + 10: {counts}"
+    assert found[u + 9] == 0x20, f"ERROR_FLAGS {found[u + 9]:#x} in slot u + 9"
+    return "count and flag from slot u + 8"
+
+
+def check_slip_limit_write(lanes=32):
+    """A SLIP_LIMIT write in slot t holds for the beat in slot t - 5 and not for the one in slot t - 6. Both beats
+    have d2 = 600, so a write that enables the check and one that disables it each count one of them."""
+    found = []
+    for before, written in ((0x400, 600), (600, 0)):
+        items = [("write", 0x006, before)] + steady(1, sof=True) + steady(3)
+        items += [("beat", BASE, BASE + 600, 0), ("beat", BASE + 600, BASE + 1200, 0)]
+        items += [("idle",)] * 4 + [("write", 0x006, written)] + [("idle",)] * 8 + [("read", 0x00E)]
+        found.append(steered(lanes, items)[len(items) - 1])
+    assert found == [1, 1], f"SLIP_COUNT {found[0]} after enabling, {found[1]} after disabling"
+    return "split between slots t - 6 and t - 5"
+
+
+def check_slip_checked(lanes=32):
+    """Beats before the first in_sof after reset, and that beat, are never checked."""
+    items = []
+    for index in range(20):
+        phase = BASE if index % 2 else BASE + 2048
+        items += [("beat", phase, phase, 0)]
+    items += [("beat", BASE + 1500, BASE, 1)] + steady(8) + [("read", 0x00E), ("read", 0x00D)]
+    before = len(items) - 1
+    items += [("beat", BASE + 2048, BASE + 2048, 0)] + steady(8, BASE + 2048) + [("read", 0x00E)]
+    found = steered(lanes, items)
+    values = [found[before - 1], found[before], found[len(items) - 1]]
+    assert values == [0, 0, 1], f"SLIP_COUNT, ERROR_FLAGS and SLIP_COUNT {values}"
+    return "20 half turns before the in_sof and its own quarter turn are not counted"
+
+
+def check_slip_limits(lanes=32):
+    """Limits 0, 1, 2048 and 2049 and a write of 0x1000 against a half turn (d = -2048) and a steady phase."""
+    found = []
+    for limit in (0, 1, 2048, 2049, 0x1000, 0xFFFFF800):
+        items = [("write", 0x006, limit)] + steady(1, sof=True) + steady(4)
+        items += [("beat", BASE, BASE + 2048, 0)] + steady(8, BASE + 2048) + [("read", 0x00E), ("read", 0x006)]
+        result = steered(lanes, items)
+        found.append((result[len(items) - 2], result[len(items) - 1]))
+    expected = [(0, 0), (1, 1), (1, 2048), (0, 2049), (0, 0), (1, 0x800)]
+    assert found == expected, f"SLIP_COUNT and SLIP_LIMIT {found}, expected {expected}"
+    return "half turn counted at limits 1 and 2048 only"
+
+
+def check_slip_clear(lanes=32):
+    """A clear of bit 5 in the cycle of its raise leaves it set."""
+    items = steady(1, sof=True) + steady(3) + [("beat", BASE, BASE + 1500, 0)] + steady(6, BASE + 1500)
+    items += [("write", 0x00D, 0x20), ("read", 0x00D), ("write", 0x00D, 0x20), ("read", 0x00D)]
+    found = steered(lanes, items)
+    values = [found[len(items) - index] for index in (4, 3, 2, 1)]
+    assert values == [0, 0x20, 0, 0], f"write, read, write, read of ERROR_FLAGS {values}"
+    return "raise wins over a clear in one cycle"
+
+
+def check_slip_reset(lanes=32):
+    """A slip in slot j - 6 of a one-cycle reset in cycle j leaves SLIP_COUNT at 0."""
+    beats = steady(1, sof=True) + steady(3) + [("beat", BASE, BASE + 1500, 0)] + steady(5, BASE + 1500)
+    block = cpe_model.CpeSlice(lanes)
+    for entry in (RESET, RESET, IDLE):
+        block.step(*entry)
+    state = cpe_model.PRBS_RESET
+    for phase_a, phase_b, sof in [item[1:] for item in beats]:
+        state, bits = cpe_model.prbs_steps(state, 4)
+        values = [(20, -20)] * lanes
+        values[0] = pilot_for(phase_a, (-1 if bits[0] else 1, -1 if bits[1] else 1))
+        values[lanes // 2] = pilot_for(phase_b, (-1 if bits[2] else 1, -1 if bits[3] else 1))
+        block.step(1, 1, 0, sof, pack(values))
+    block.step(0, 1, 0, 0, 0)
+    block.step(1, 1, 0, 0, 0)
+    read = command(1, 1, 0x00E)
+    outputs = [block.step(1, 1, 1, 0, read)] + [block.step(*IDLE) for _ in range(30)]
+    reply = replies(outputs)
+    assert reply == [read], f"SLIP_COUNT after the reset {[hex(word >> 32) for word in reply]}"
+    return "slip bit of the last reset cycle discarded"
+
+
 CHECKS = (
     check_angle,
     check_zero_phase,
@@ -346,6 +481,12 @@
     check_late_sof,
     check_slope_variance,
     check_row_change_bubbles,
+    check_slip_reads,
+    check_slip_limit_write,
+    check_slip_checked,
+    check_slip_limits,
+    check_slip_clear,
+    check_slip_reset,
 )
 
 
