--- a/model/npd_model.py
+++ b/model/npd_model.py
@@ -32,6 +32,13 @@
 RESET_MARKER = 0xC000000000000000
 END_MARKER = 0xFFFFFFFFFFFFFFFF
 
+# a readout that may have compared with either of two THRESH values:
+# EITHER, its reports under the new value, OR, those under the old, END
+CHOICE_EITHER, CHOICE_OR, CHOICE_END = 1, 2, 3
+
+# detection reports written after their carrier's disable, of which any leading part may arrive
+LATE_BEGIN, LATE_END = 4, 5
+
 VALID_BIT = 80
 STALL_BIT = 81
 CORE_RESET_BIT = 82
@@ -47,6 +54,13 @@
 SETTLE_CYCLES = 300
 STICKY_CYCLES = 100
 DELIVERY_MARGIN = 100
+READOUT_START_CYCLES = 16
+THRESH_SETUP_CYCLES = 2
+LATE_REPORTS = 2
+
+# A slot freed at the port reaches the report writer no sooner than this many lines after the line
+# that raises rpt_ready: a clk_noc edge, the pointer synchronizer and the full flag.
+SPACE_RETURN_CYCLES = 4
 
 # A status event, period end, stall or reset must come SETTLE_CYCLES after the last report
 # activity it could race with, and DELIVERY_MARGIN after the time that activity may take to
@@ -160,11 +174,33 @@
     return (KIND_STATUS << 62) | (carrier << 59) | (causes << 54) | (sticky << 49)
 
 
+def choice_word(carrier, code):
+    return RESET_MARKER | (carrier << 59) | code
+
+
+def choice_code(word):
+    if word >> 62 == 3 and word != END_MARKER and word & ((1 << 59) - 1) in (CHOICE_EITHER, CHOICE_OR, CHOICE_END):
+        return word & 3
+    return 0
+
+
+def late_code(word):
+    if word >> 62 == 3 and word != END_MARKER and word & ((1 << 59) - 1) in (LATE_BEGIN, LATE_END):
+        return word & 7
+    return 0
+
+
 def describe(word):
     if word == RESET_MARKER:
         return "reset"
     if word == END_MARKER:
         return "end"
+    if late_code(word):
+        names = {LATE_BEGIN: "late reports", LATE_END: "end of late reports"}
+        return "carrier %d %s" % ((word >> 59) & 7, names[late_code(word)])
+    if choice_code(word):
+        names = {CHOICE_EITHER: "either (new THRESH)", CHOICE_OR: "or (old THRESH)", CHOICE_END: "end of choice"}
+        return "carrier %d %s" % ((word >> 59) & 7, names[choice_code(word)])
     kind = word >> 62
     carrier = (word >> 59) & 7
     if kind == KIND_DETECT:
@@ -176,6 +212,29 @@
     return "carrier %d status %s sticky %s" % (carrier, "|".join(names), "|".join(stuck) or "-")
 
 
+class Readout:
+    """One period's readout, from the completion of the period to the end of its reports."""
+
+    def __init__(self, carrier, time, sums, mask, count):
+        self.carrier = carrier
+        self.time = time
+        self.sums = list(sums)
+        self.preambles = [p for p in range(min(count, PREAMBLES)) if mask >> p & 1]
+        # a write on this line or later may come after the readout starts
+        self.eligible = time + READOUT_START_CYCLES - THRESH_SETUP_CYCLES + 1
+        self.started = None
+        self.alone = False
+        self.finished = None
+        self.done_estimate = None
+        self.words = None
+        self.entered = 0
+        self.span = None
+        self.other = None
+
+    def compare(self, threshold):
+        return [detection_word(self.carrier, p, self.sums[p]) for p in self.preambles if self.sums[p] >= threshold]
+
+
 class Carrier:
     def __init__(self, index):
         self.index = index
@@ -247,6 +306,7 @@
                       "order_breaks": 0, "periods": 0, "detections": 0, "status": 0,
                       "resets": 0, "lost": 0}
         self.events = []
+        self.choices = []
         self.reset_core_state()
 
     def reset_core_state(self):
@@ -257,9 +317,12 @@
         self.sticky = 0
         self.pending = [0] * CARRIERS
         self.readouts = {}
+        self.records = {}
         self.scan_counts = {}
         self.waiting = set()
         self.current = None
+        self.stopping = None
+        self.release = None
         self.block = None
         self.combine = {}
         self.last_break = None
@@ -350,29 +413,62 @@
             self.output.append(word)
 
     def service(self):
-        while self.space() > 0:
+        while True:
             carrier = next((c for c in range(CARRIERS) if self.pending[c]), None)
-            if carrier is not None:
+            if carrier is not None and self.space() > 0:
                 # a STATUS_CLEAR between the event and this entry must not hide the report's own causes
                 word = status_word(carrier, self.pending[carrier], self.sticky | self.pending[carrier])
                 self.pending[carrier] = 0
                 self.enter(carrier, word, True)
                 continue
+
+            # A readout starts and takes its THRESH value on a full path too, because only its
+            # report writer waits for space.
             if self.current is None:
-                if not self.waiting:
+                if self.stopping is not None and self.time < self.stopping:
+                    return
+                ready = [c for c in self.waiting if self.time >= self.records[c].eligible]
+                if not ready:
                     return
-                self.current = min(self.waiting)
+                self.current = min(ready)
                 self.waiting.discard(self.current)
+                record = self.records[self.current]
+                record.started = self.time
+                record.alone = self.time == record.eligible and self.no_readout_ahead(self.current)
                 scanned = self.scan_counts[self.current]
                 self.busy_until = max(self.busy_until, self.time) + READOUT_LATENCY + SCAN_CYCLES * scanned
+                record.words = record.compare(self.carriers[self.current].threshold)
+                if not self.blocked():
+                    record.span = len(self.output)
+                self.readouts[self.current] = deque(record.words)
+            record = self.records[self.current]
             queue = self.readouts[self.current]
             if queue:
+                if self.space() == 0:
+                    return
+                record.entered += 1
                 self.enter(self.current, queue.popleft(), False)
                 continue
+            record.finished = self.time
+            record.done_estimate = self.busy_until
             del self.readouts[self.current]
             self.current = None
 
+    def no_readout_ahead(self, number):
+        """No other readout can still run in the block. Every one that started ended SETTLE_CYCLES
+        ago, the estimate of the drain is DELIVERY_MARGIN past, and none is stopping on a drop."""
+        t = self.time
+        if t - self.busy_until < DELIVERY_MARGIN or (self.stopping is not None and t <= self.stopping):
+            return False
+        for carrier, record in self.records.items():
+            if carrier == number or record.started is None:
+                continue
+            if record.finished is None or t - record.finished < SETTLE_CYCLES:
+                return False
+        return True
+
     def drop_readout(self, carrier):
+        self.records.pop(carrier, None)
         if carrier in self.readouts:
             del self.readouts[carrier]
             self.waiting.discard(carrier)
@@ -440,6 +536,7 @@
             self.fail("stall edge inside a reset run")
 
         was_blocked = self.blocked()
+        held = self.current if self.full_settled() and self.current is not None else None
         self.stalled = stall
         self.noc_reset = noc
         if self.blocked() and not was_blocked and not noc:
@@ -450,6 +547,9 @@
                 self.delivered({(word >> 59) & 7 for word in self.path}, len(self.path))
             self.output.extend(self.path)
             self.path = []
+            self.release = None
+            if held is not None and self.readouts[held] and not any(self.pending) and not self.waiting:
+                self.release = (t, held, len(self.output), list(self.readouts[held]))
         self.service()
 
         for carrier in self.carriers:
@@ -479,6 +579,28 @@
         self.path = []
         self.output.append(END_MARKER)
         self.finished = True
+        for record in sorted(self.choices, key=lambda item: item.span, reverse=True):
+            self.splice_choice(record)
+
+    def splice_choice(self, record):
+        number = record.carrier
+        start = record.span
+        end = start + len(record.words)
+        assert self.output[start:end] == record.words
+        following = None
+        for word in self.output[end:]:
+            if word in (RESET_MARKER, END_MARKER):
+                break
+            if (word >> 59) & 7 == number:
+                following = word
+                break
+        firsts = [(record.other or [following])[0], (record.words or [following])[0]]
+        if None in firsts or firsts[0] == firsts[1]:
+            raise StimulusError("line %d: the two readouts of carrier %d that a THRESH write leaves open "
+                                "cannot be told apart by their first report" % (record.time, number))
+        self.output[start:end] = ([choice_word(number, CHOICE_EITHER)] + record.other
+                                  + [choice_word(number, CHOICE_OR)] + record.words
+                                  + [choice_word(number, CHOICE_END)])
 
     def run(self, lines):
         for line in lines:
@@ -516,11 +638,14 @@
                 if carrier.state == DISABLED:
                     self.enable(carrier)
             elif carrier.state != DISABLED:
-                self.check_carrier_event(number, "disable")
+                if not self.disable_on_release(number):
+                    self.check_carrier_event(number, "disable")
                 carrier.state = DISABLED
                 carrier.disable_time = self.time
                 self.drop_readout(number)
                 self.queue_status(number, DISABLE)
+        elif index == REG_THRESH:
+            self.threshold_write(number, value)
         elif index <= REG_SEED:
             if carrier.state != DISABLED:
                 self.check_carrier_event(number, "write to an enabled carrier")
@@ -528,6 +653,67 @@
             else:
                 carrier.write(index, value)
 
+    def disable_on_release(self, number):
+        """A disable sampled before freed space can reach the writer, while the carrier's readout
+        waited in the full path when rpt_ready rose, lets up to two of its next reports leave."""
+        if self.release is None:
+            return False
+        time, held, start, words = self.release
+        if held != number or self.time - time >= SPACE_RETURN_CYCLES:
+            return False
+        assert self.output[start:start + len(words)] == words
+        late = words[:LATE_REPORTS]
+        self.output[start:start + len(words)] = ([choice_word(number, LATE_BEGIN)] + late
+                                                 + [choice_word(number, LATE_END)])
+        self.stats["detections"] -= len(words) - len(late)
+        self.release = None
+        self.events.append((self.time, "late", "carrier %d disabled %d lines after rpt_ready rose, %d of %d "
+                            "reports may leave" % (number, self.time - time, len(late), len(words))))
+        return True
+
+    def threshold_write(self, number, value):
+        """THRESH is accepted in every state. A write that the pending readout may or may not take is
+        listed as a choice of two readouts where it can be, and refused otherwise. A readout that
+        started on time with no other readout ahead keeps its value against every later write."""
+        carrier = self.carriers[number]
+        carrier.write(REG_THRESH, value)
+        record = self.records.get(number)
+        if record is None:
+            return
+        t = self.time
+        if record.finished is not None:
+            if t - record.finished >= SETTLE_CYCLES and t - record.done_estimate >= DELIVERY_MARGIN:
+                del self.records[number]
+                return
+        if record.alone:
+            self.events.append((t, "thresh", "carrier %d readout of line %d started alone on line %d, keeps its value"
+                                % (number, record.time, record.started)))
+            return
+        if record.started is None:
+            if t < record.eligible:
+                self.events.append((t, "thresh", "carrier %d readout of line %d takes %d"
+                                    % (number, record.time, carrier.threshold)))
+                return
+            ahead = self.current
+            if (ahead is not None and ahead != number and self.readouts[ahead] and self.blocked()
+                    and self.full_settled()):
+                self.events.append((t, "thresh", "carrier %d readout of line %d waits behind carrier %d, takes %d"
+                                    % (number, record.time, ahead, carrier.threshold)))
+                return
+        elif self.current == number and record.entered and self.blocked() and self.full_settled():
+            self.events.append((t, "thresh", "carrier %d readout of line %d runs, keeps its value"
+                                % (number, record.time)))
+            return
+
+        # Either readout may take the value. A readout that entered whole may list both outcomes.
+        if record.span is not None and record.finished == record.started and record.other is None:
+            record.other = record.compare(carrier.threshold)
+            if record.other != record.words:
+                self.choices.append(record)
+            self.events.append((t, "thresh", "carrier %d readout of line %d takes either value" % (number, record.time)))
+            return
+        self.fail("THRESH write of carrier %d that its readout of line %d may or may not take" % (number, record.time))
+
     def enable(self, carrier):
         t = self.time
         if carrier.disable_time is not None and t - carrier.disable_time < REENABLE_CYCLES:
@@ -689,27 +875,30 @@
         number = carrier.index
         self.check_carrier_event(number, "period completion")
         self.stats["periods"] += 1
+        running = self.current == number
         if number in self.readouts:
-            if not self.readouts[number]:
+            if self.readouts[number] is not None and not self.readouts[number]:
                 self.fail("carrier %d completes while its previous readout may or may not be finished" % number)
             self.drop_readout(number)
             self.queue_status(number, DROP)
-        words = []
         sums = self.accumulator[number][carrier.half]
         for preamble in range(min(carrier.count, PREAMBLES)):
-            if not carrier.mask >> preamble & 1:
-                continue
-            if preamble not in carrier.zeroed:
+            if carrier.mask >> preamble & 1 and preamble not in carrier.zeroed:
                 raise StimulusError("line %d: carrier %d preamble %d is configured but never in band"
                                     % (self.time, number, preamble))
-            if sums[preamble] >= carrier.threshold:
-                words.append(detection_word(number, preamble, sums[preamble]))
-        self.readouts[number] = deque(words)
+        record = Readout(number, self.time, sums, carrier.mask, carrier.count)
+        self.records[number] = record
+        self.readouts[number] = None
+
+        # The running readout stops only when this one is queued, and the lowest carrier then starts.
+        if running:
+            self.stopping = record.eligible
         self.scan_counts[number] = bin(carrier.mask & ((1 << carrier.count) - 1)).count("1")
         self.waiting.add(number)
         self.carrier_activity[number] = self.time
-        self.events.append((self.time, "complete", "carrier %d half %d, %d detections"
-                            % (number, carrier.half, len(words))))
+        self.events.append((self.time, "complete", "carrier %d half %d, %d detections at THRESH %d"
+                            % (number, carrier.half, len(record.compare(carrier.threshold)),
+                               carrier.threshold)))
         carrier.half ^= 1
         carrier.next_group = 0
 
