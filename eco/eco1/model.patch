--- a/model/sct_model.py
+++ b/model/sct_model.py
@@ -32,6 +32,8 @@
 DIVIDER_BITS = 32
 
 COUNTER_LIMIT = 0xFFFF
+METAL_REVISION = 0x01
+ID_VALUE = 0x5C70_0000 | (METAL_REVISION << 8)
 ONE = 1 << FRACTION_BITS
 LIVE_START = 2 * ONE
 
@@ -288,6 +290,40 @@
     def replay_enable(self):
         return bool((self.control >> 3) & 1)
 
+    @property
+    def read_clear(self):
+        return bool((self.control >> 4) & 1)
+
+
+# Counter registers as software sees them
+# A cleared counter starts again from the events of the clearing cycle, so with read-to-clear set the
+# reads of a register add up to its events unless a counter saturates between two reads.
+class Counters:
+    REGISTERS = {"UPDATE_COUNT": ("skips", "updates"), "REPLAY_COUNT": ("replays_dropped", "replays_started"),
+                 "EVENT_COUNT": ("decisions_dropped", "replays_overtaken")}
+
+    def __init__(self):
+        self.counts = {name: 0 for pair in self.REGISTERS.values() for name in pair}
+
+    def reset(self):
+        for name in self.counts:
+            self.counts[name] = 0
+
+    def cycle(self, events, read=None, clear=False, read_clear=False):
+        cleared = set()
+        value = None
+        if read is not None:
+            high, low = self.REGISTERS[read]
+            value = (self.counts[high] << 16) | self.counts[low]
+            if read_clear:
+                cleared.update((high, low))
+        if clear:
+            cleared.update(self.counts)
+        for name in self.counts:
+            count = 0 if name in cleared else self.counts[name]
+            self.counts[name] = min(count + events.get(name, 0), COUNTER_LIMIT)
+        return value
+
 
 # Stream enables and the denominator floor belong to the estimator's symbol,
 # so each update carries its own. None takes the packet-start settings.
--- a/model/test_counters.py
+++ b/model/test_counters.py
@@ -0,0 +1,56 @@
+# Counter register tests
+
+import random
+
+from sct_model import COUNTER_LIMIT, ID_VALUE, Counters, Settings
+
+
+def test_read_clear_bit():
+    assert not Settings().read_clear
+    assert Settings(control=0x1F).read_clear
+    assert ID_VALUE & 0xFF00 == 0x0100
+
+
+def test_reads_add_up_to_events():
+    random.seed(5)
+    counters = Counters()
+    caused = dict.fromkeys(counters.counts, 0)
+    read = dict.fromkeys(counters.counts, 0)
+    for cycle in range(20000):
+        events = {name: random.random() < 0.3 for name in counters.counts}
+        events["decisions_dropped"] = random.randint(0, 2)
+        register = random.choice(list(Counters.REGISTERS)) if random.random() < 0.05 else None
+        value = counters.cycle(events, read=register, read_clear=True)
+        if value is not None:
+            high, low = Counters.REGISTERS[register]
+            read[high] += value >> 16
+            read[low] += value & 0xFFFF
+        for name, count in events.items():
+            caused[name] += count
+    for register, (high, low) in Counters.REGISTERS.items():
+        value = counters.cycle({}, read=register, read_clear=True)
+        read[high] += value >> 16
+        read[low] += value & 0xFFFF
+    assert read == caused
+
+
+def test_clear_keeps_events_of_its_cycle():
+    counters = Counters()
+    counters.cycle({"updates": 1})
+    counters.cycle({"updates": 1, "decisions_dropped": 2}, clear=True)
+    assert counters.cycle({}, read="UPDATE_COUNT") == 1
+    assert counters.cycle({}, read="EVENT_COUNT") == 2 << 16
+
+
+def test_saturated_counter_at_a_read():
+    counters = Counters()
+    counters.counts["updates"] = COUNTER_LIMIT
+    assert counters.cycle({"updates": 1}, read="UPDATE_COUNT", read_clear=True) == COUNTER_LIMIT
+    assert counters.cycle({}, read="UPDATE_COUNT", read_clear=True) == 1
+
+
+def test_read_without_read_clear_keeps_counts():
+    counters = Counters()
+    counters.cycle({"replays_started": 1})
+    assert counters.cycle({}, read="REPLAY_COUNT") == 1
+    assert counters.cycle({}, read="REPLAY_COUNT") == 1
