diff -ruN a/model/acq_model.py b/model/acq_model.py
--- a/model/acq_model.py
+++ b/model/acq_model.py
@@ -474,6 +474,59 @@
     return None
 
 
+# Lock-loss counts
+
+LOSS_COUNT_LIMIT = 255
+LOSS_EVENTS = ("loss", "clear", "restart", "bist_hold", "swap", "overflow")
+
+
+class LossCounter:
+    """LOSS_COUNT of one carrier, a core cycle at a time."""
+
+    def __init__(self, count=0):
+        self.count = count
+
+    def reset(self):
+        self.count = 0
+
+    def cycle(self, *events):
+        """The count in the next cycle, after the events of this one.
+
+        A restart reaching the lock control, a twin swap and a replay overflow change nothing, and a BIST
+        hold in the loss cycle takes the carrier to HELD instead.
+        """
+        unknown = set(events) - set(LOSS_EVENTS)
+        if unknown:
+            raise ValueError(f"unknown events {sorted(unknown)}")
+        counted = "loss" in events and "bist_hold" not in events
+        if "clear" in events:
+            self.count = int(counted)
+        elif counted:
+            self.count = min(self.count + 1, LOSS_COUNT_LIMIT)
+        return self.count
+
+
+def timed_loss_count(count, offset, command):
+    """The count after a loss in cycle 0 and a write in cycle offset.
+
+    command is "restart" for a restart command of the carrier or "clear" for a write of its LOSS_COUNT.
+    A restart command reaches the lock control a cycle after its write cycle, and one that arrives
+    before the loss cycle leaves no lock to lose.
+    """
+    counter = LossCounter(count)
+    reached = offset + 1 if command == "restart" else None
+    for cycle in range(min(offset, 0) - 1, max(offset + 1, 0) + 2):
+        events = []
+        if cycle == 0 and (reached is None or reached >= 0):
+            events.append("loss")
+        if command == "clear" and cycle == offset:
+            events.append("clear")
+        if cycle == reached:
+            events.append("restart")
+        counter.cycle(*events)
+    return counter.count
+
+
 # Replay
 
 class Pair(NamedTuple):
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -178,6 +178,49 @@
         self.assertEqual(acq.loss_window(windows, 0), 5)
 
 
+class LossCountTest(unittest.TestCase):
+    def test_counts_and_holds_at_limit(self):
+        counter = acq.LossCounter()
+        seen = [counter.cycle("loss") for _ in range(acq.LOSS_COUNT_LIMIT + 3)]
+        self.assertEqual(seen[:3], [1, 2, 3])
+        self.assertEqual(seen[acq.LOSS_COUNT_LIMIT - 1:], [acq.LOSS_COUNT_LIMIT] * 4)
+        self.assertEqual(counter.cycle(), acq.LOSS_COUNT_LIMIT)
+
+    def test_other_events_leave_the_count(self):
+        counter = acq.LossCounter(7)
+        for event in ("restart", "swap", "overflow", "bist_hold"):
+            self.assertEqual(counter.cycle(event), 7)
+        self.assertEqual(counter.cycle("loss", "bist_hold"), 7)
+        self.assertEqual(counter.cycle("loss", "restart"), 8)
+        self.assertEqual(counter.cycle("loss", "swap"), 9)
+        with self.assertRaises(ValueError):
+            counter.cycle("loss", "reset")
+
+    def test_clear(self):
+        counter = acq.LossCounter(acq.LOSS_COUNT_LIMIT)
+        self.assertEqual(counter.cycle("clear"), 0)
+        self.assertEqual(counter.cycle("loss"), 1)
+        self.assertEqual(counter.cycle("loss", "clear"), 1)
+        self.assertEqual(acq.LossCounter(acq.LOSS_COUNT_LIMIT).cycle("loss", "clear"), 1)
+        counter.reset()
+        self.assertEqual(counter.count, 0)
+
+    def test_loss_and_clear_of_another_carrier(self):
+        lost = acq.LossCounter(4)
+        cleared = acq.LossCounter(9)
+        self.assertEqual((lost.cycle("loss"), cleared.cycle("clear")), (5, 0))
+
+    def test_restart_write_against_loss(self):
+        # counted from a write in the cycle before the loss cycle on
+        outcome = {offset: acq.timed_loss_count(2, offset, "restart") for offset in range(-4, 3)}
+        self.assertEqual(outcome, {-4: 2, -3: 2, -2: 2, -1: 3, 0: 3, 1: 3, 2: 3})
+
+    def test_clearing_write_against_loss(self):
+        outcome = {offset: acq.timed_loss_count(2, offset, "clear") for offset in range(-3, 3)}
+        self.assertEqual(outcome, {-3: 1, -2: 1, -1: 1, 0: 1, 1: 0, 2: 0})
+        self.assertEqual(acq.timed_loss_count(acq.LOSS_COUNT_LIMIT, 0, "restart"), acq.LOSS_COUNT_LIMIT)
+
+
 class ReplayTest(unittest.TestCase):
     def check_replay(self, stream, channel_phase, start, index, pairs=400):
         phase, offset = acq.split_hypothesis(index)
