--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -566,7 +566,7 @@
 
     hooks = {
         # single report before the stall
-        (4, 2): lambda s: s.config(1, npd.REG_THRESH, 1),
+        (4, 2): lambda s: s.config(1, npd.REG_CELL, 1),
         (8, 1): mark("stall"),
         # pending while the path is full
         (10, 2): chain(lambda s: s.config(1, npd.REG_MASK, 1), lambda s: s.config(2, npd.REG_THRESH, 1)),
@@ -953,6 +953,210 @@
     return finish(scenario)
 
 
+def case_thresh(seed=27):
+    scenario = Scenario("thresh", seed)
+    rng = scenario.rng
+    scenario.start()
+    low, high = 20000, 40000
+    gap = 200
+    quiet = npd.SETTLE_CYCLES + gap
+
+    # carrier 1's weak user lies between the two thresholds and comes first in preamble order
+    busy = scenario.air(0, n_id=80, mask=full_mask(48), threshold=0)
+    busy.add_user(9, STRONG)
+    probe = scenario.air(1, n_id=81, mask=random_mask(rng, 48, 0.2) | 1 << 3 | 1 << 20, threshold=low)
+    probe.add_user(3, WEAK)
+    probe.add_user(20, STRONG)
+    later = scenario.air(2, n_id=82, mask=random_mask(rng, 48, 0.2) | 1 << 7 | 1 << 30, threshold=low)
+    later.add_user(7, WEAK)
+    later.add_user(30, STRONG)
+    refused = scenario.air(3, n_id=83, offset=6, count=36, mask=random_mask(rng, 36, 0.3) | 1 << 11,
+                           threshold=low)
+    refused.add_user(11, STRONG)
+    fresh = scenario.air(4, n_id=84, mask=random_mask(rng, 48, 0.2), threshold=low)
+    fresh.add_user(configured(fresh.mask, 48)[0], STRONG)
+    for carrier in range(4):
+        scenario.configure(scenario.airs[carrier])
+    scenario.idle(npd.SEED_CYCLES * 4)
+
+    def thresh(carrier, value):
+        return config_word(carrier, npd.REG_THRESH, value)
+
+    def period(carrier, before_last=None, middle=None):
+        """A whole period of the carrier, blocks apart by the gap, and the line of its last beat."""
+        air = scenario.airs[carrier]
+        assert air.group == 0
+        for index in range(air.groups):
+            if index == air.groups // 2 and middle:
+                middle()
+            words = air.block()
+            if index == air.groups - 1:
+                if before_last is not None:
+                    words = words[:-1] + [before_last] + words[-1:]
+                scenario.extend(words)
+                return scenario.now - 1
+            scenario.extend(words)
+            scenario.idle(gap)
+
+    def at(last, offset, word=None):
+        scenario.idle(last + offset - scenario.now)
+        if word is not None:
+            scenario.add(word)
+
+    # Raised mid-period, lowered just before the last beat, then raised and lowered at 1 and 14
+    # lines after it, all taken by that period's readout. A write 15 lines after it is left for
+    # the next readout, since no other readout is ahead.
+    last = period(1)
+    scenario.idle(quiet)
+    last = period(1, middle=lambda: scenario.add(thresh(1, high)))
+    scenario.idle(quiet)
+    last = period(1, before_last=thresh(1, low))
+    at(last, 1, thresh(1, high))
+    scenario.idle(quiet)
+    last = period(1)
+    at(last, 14, thresh(1, low))
+    scenario.idle(quiet)
+    last = period(1)
+    at(last, 15, thresh(1, high))
+    scenario.idle(quiet)
+    last = period(1)
+    scenario.idle(quiet)
+
+    # Carrier 0's readout fills the stalled path and stays, so carrier 1's readout waits behind
+    # it; writes to carrier 0 while its readout runs are kept for the next one.
+    stall = scenario.now
+    last = period(0)
+    scenario.idle(quiet)
+    last = period(1)
+    at(last, 15, thresh(1, low))
+    at(last, 40, thresh(0, high))
+    at(last, 100)
+    scenario.stall(stall, scenario.now)
+    scenario.idle(quiet)
+    last = period(0)
+    scenario.idle(quiet)
+    scenario.add(thresh(0, 0))
+    scenario.idle(quiet)
+
+    # Carrier 0's readout again stays in the stalled path; carrier 2's waiting readout is dropped by
+    # a disable between two writes, and carrier 0's by its next period, which takes the new value.
+    stall = scenario.now
+    last = period(0)
+    scenario.idle(quiet)
+    last = period(2)
+    at(last, 20, thresh(2, 0))
+    scenario.config(2, npd.REG_CTRL, 0)
+    scenario.add(thresh(2, high))
+    at(last, 40, thresh(0, high))
+    scenario.idle(quiet)
+    last = period(0)
+    at(last, 100)
+    scenario.stall(stall, scenario.now)
+    scenario.idle(quiet)
+    scenario.enable(2)
+    scenario.idle(npd.SEED_CYCLES + gap)
+    last = period(2)
+    scenario.idle(quiet)
+
+    # a write on the line before a disable, with nothing pending
+    scenario.add(thresh(2, low))
+    scenario.config(2, npd.REG_CTRL, 0)
+    scenario.idle(npd.REENABLE_CYCLES)
+    scenario.enable(2)
+    scenario.idle(npd.SEED_CYCLES + gap)
+    last = period(2)
+    scenario.idle(quiet)
+
+    # the other table registers of an enabled carrier stay refused, each with its own status
+    writes = [(npd.REG_CELL, refused.n_id ^ 0x155), (npd.REG_NREP, 3), (npd.REG_RANGE, range_value(0, 48)),
+              (npd.REG_MASK, 0), (npd.REG_SEED, 7)]
+    for index, value in writes:
+        def middle(index=index, value=value):
+            scenario.config(3, index, value)
+            scenario.idle(gap)
+            scenario.block_config(npd.REG_STATUS_CLEAR, 0)
+        last = period(3, middle=middle)
+        scenario.idle(quiet)
+
+    # clk_noc resets in mid-period, with a write while one is held and on the first line after one
+    start = scenario.now
+    last = period(1, middle=lambda: (scenario.noc_reset(scenario.now, scenario.now + 40), scenario.idle(10),
+                                     scenario.add(thresh(1, high)), scenario.idle(29)))
+    scenario.idle(quiet)
+    last = period(1, middle=lambda: (scenario.noc_reset(scenario.now, scenario.now + 40), scenario.idle(40),
+                                     scenario.add(thresh(1, low))))
+    scenario.idle(quiet)
+
+    # clk_core reset: the write on the first line after it is ignored, the one on the next taken
+    reset_then(True, False, thresh(4, high), thresh(1, high))(scenario)
+    for air in (probe, fresh):
+        scenario.configure(air, skip=(npd.REG_THRESH,))
+    scenario.idle(npd.SEED_CYCLES * 2 + gap)
+    last = period(1)
+    scenario.idle(gap)
+    last = period(4)
+
+    # Carrier 1's readout waits behind carrier 0's in the stalled path into its next period, where a
+    # write still reaches it: after the stall it starts with the new value and reports nothing.
+    scenario.idle(quiet)
+    scenario.configure(busy)
+    scenario.add(thresh(1, 0))
+    scenario.idle(npd.SEED_CYCLES + gap)
+    stall = scenario.now
+    last = period(0)
+    scenario.idle(quiet)
+    last = period(1)
+    scenario.idle(quiet)
+
+    def release():
+        scenario.add(thresh(1, 0xFFFFFFFF))
+        scenario.idle(gap)
+        scenario.stall(stall, scenario.now)
+    last = period(1, middle=release)
+    scenario.idle(quiet)
+
+    # Carrier 0's readout waits in the stalled path again, and its disable is sampled three lines
+    # after rpt_ready rises, so the reports written in the two cycles after it may still leave.
+    # The longer wait places the first clk_noc edge with rpt_ready high early in a clk_core cycle,
+    # so at the bench's clock periods two reports are written after the disable, not one.
+    stall = scenario.now
+    last = period(0)
+    scenario.idle(2 * quiet)
+    scenario.stall(stall, scenario.now)
+    scenario.idle(npd.SPACE_RETURN_CYCLES - 1)
+    scenario.config(0, npd.REG_CTRL, 0)
+    scenario.idle(quiet)
+
+    # Carrier 5's readout fills the stalled path exactly and ends. Carrier 1's readout still starts
+    # on time, so it keeps its value against a write 20 lines after its last beat.
+    filler = scenario.air(5, n_id=85, mask=(1 << npd.PATH_DEPTH) - 1, threshold=0)
+    scenario.configure(filler)
+    scenario.add(thresh(1, low))
+    scenario.idle(npd.SEED_CYCLES + gap)
+    stall = scenario.now
+    last = period(5)
+    scenario.idle(quiet)
+    last = period(1)
+    at(last, 20, thresh(1, high))
+    at(last, quiet)
+    scenario.stall(stall, scenario.now)
+    scenario.idle(quiet)
+
+    # Carrier 0's readout of 44 reports may still run when carrier 1's is due one block later, so
+    # a write 15 lines after carrier 1's last beat is listed as a choice of two readouts.
+    scenario.configure(busy)
+    scenario.add(thresh(1, low))
+    scenario.idle(npd.SEED_CYCLES + gap)
+    for index in range(probe.groups):
+        scenario.extend(busy.block())
+        scenario.extend(probe.block())
+        if index < probe.groups - 1:
+            scenario.idle(gap)
+    at(scenario.now - 1, 15, thresh(1, high))
+    scenario.idle(quiet)
+    return finish(scenario, quiet)
+
+
 CASES = {
     "workload": (case_workload, "eight carriers, four antennas, full rate, detections and misses"),
     "backpressure": (case_backpressure, "workload-like stream for random rpt_ready, no status"),
@@ -970,6 +1174,7 @@
     "full": (case_full, "eight carriers at 128 repetitions, full-scale tones, largest sums"),
     "mixed": (case_mixed, "1 to 16 repetitions, periods ending in one round, enable at the bound"),
     "lead": (case_lead, "eight carriers enabled at the seeding lead-time bound against full-rate tones"),
+    "thresh": (case_thresh, "THRESH writes in each window around a readout, refused writes, resets"),
 }
 
 
@@ -1000,6 +1205,14 @@
             "that reset, and the reports received before it must be a prefix of them for each",
             "carrier.",
             "",
+            "A readout that a THRESH write may reach or miss is listed as a choice, with the",
+            "carrier in bits 61:59 of each marker: ``C000000000000001`` before its reports under",
+            "the new value, ``C000000000000002`` before those under the old value and",
+            "``C000000000000003`` after them. The bench takes either list and reports which.",
+            "Detection reports that may be written after their carrier's disable lie between",
+            "``C000000000000004`` and ``C000000000000005``, carrier in the same bits, and any",
+            "leading part of them may arrive.",
+            "",
             "The model refuses a case whose reports would depend on timing that the stream level",
             "leaves open, so the generator then writes nothing. Its windows are the constants",
             "under the timing comment in ``model/npd_model.py``.",
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -218,7 +218,7 @@
         self.assertEqual(len(detections(model.output)), 2 * 44)
 
     def test_status_goes_first(self):
-        lines = self.stalled_readout(during_stall=lambda s: s.config(0, npd.REG_THRESH, 5))
+        lines = self.stalled_readout(during_stall=lambda s: s.config(0, npd.REG_CELL, 5))
         model, words = run(lines)
         kinds = [word >> 62 for word in words if word not in (npd.RESET_MARKER, npd.END_MARKER)]
         self.assertEqual(kinds.index(npd.KIND_STATUS), 17)
@@ -241,7 +241,7 @@
 
     def test_clear_keeps_own_cause(self):
         def events(s):
-            s.config(0, npd.REG_THRESH, 5)
+            s.config(0, npd.REG_CELL, 5)
             s.idle(150)
             s.block_config(npd.REG_STATUS_CLEAR, 0)
 
@@ -268,6 +268,193 @@
         self.assertEqual(len(detections(words[marker + 1:])), 44 - 17 + 44)
 
 
+class ThresholdWriteTest(unittest.TestCase):
+    def build(self, offset):
+        scenario = cases.Scenario("thresh", 10)
+        scenario.start()
+        air = scenario.air(0, n_id=21, mask=0x0F0F0F0F0F0F, threshold=0)
+        air.add_user(1, cases.STRONG)
+        scenario.configure(air)
+        scenario.idle(npd.SEED_CYCLES)
+        for _ in range(2 * air.groups):
+            scenario.extend(air.block())
+            if air.group == 0 and air.period == 1:
+                scenario.idle(offset - 1)
+                scenario.config(0, npd.REG_THRESH, 20000)
+            scenario.idle(200)
+        return cases.finish(scenario, 2000)
+
+    # 24 preambles are configured and only the user's preamble 1 reaches the new threshold
+
+    def test_write_reaches_the_readout_within_fourteen_lines(self):
+        model, words = run(self.build(14))
+        self.assertEqual([preamble for _, preamble, _ in detections(words)], [1, 1])
+        self.assertFalse(any(npd.choice_code(word) for word in words))
+
+    def test_write_at_fifteen_lines_left_for_the_next_readout(self):
+        model, words = run(self.build(15))
+        reported = [preamble for _, preamble, _ in detections(words)]
+        self.assertEqual(reported, [p for p in range(48) if 0x0F0F0F0F0F0F >> p & 1] + [1])
+        self.assertFalse(any(npd.choice_code(word) for word in words))
+        self.assertIn("started alone", " ".join(text for _, _, text in model.events))
+
+    def test_write_after_the_readout_settles_takes_the_next(self):
+        model, words = run(self.build(npd.SETTLE_CYCLES + 50))
+        self.assertEqual(len(detections(words)), 25)
+        self.assertFalse(any(npd.choice_code(word) for word in words))
+
+    def full_path(self, offset, neighbour=False, stalled=True):
+        # Carrier 2's 17 reports fill the stalled path long before carrier 0's period ends. Carrier
+        # 1's readout, with nothing to report, may come one block before carrier 0's.
+        scenario = cases.Scenario("full", 13)
+        scenario.start()
+        filler = scenario.air(2, n_id=23, mask=(1 << npd.PATH_DEPTH) - 1, threshold=0)
+        silent = scenario.air(1, n_id=22, mask=(1 << npd.PATH_DEPTH) - 1, threshold=0xFFFFFFFF)
+        probed = scenario.air(0, n_id=21, mask=0x0F0F0F0F0F0F, threshold=0)
+        probed.add_user(1, cases.STRONG)
+        for air in (filler, silent, probed):
+            scenario.configure(air)
+        scenario.idle(3 * npd.SEED_CYCLES)
+        stall = scenario.now
+        for _ in range(filler.groups):
+            scenario.extend(filler.block())
+            scenario.idle(200)
+        scenario.idle(npd.SETTLE_CYCLES)
+        for index in range(probed.groups):
+            if neighbour:
+                scenario.extend(silent.block())
+            scenario.extend(probed.block())
+            scenario.idle(200 if index < probed.groups - 1 else offset - 1)
+        scenario.config(0, npd.REG_THRESH, 20000)
+        scenario.idle(200)
+        if stalled:
+            scenario.stall(stall, scenario.now)
+        scenario.idle(npd.SETTLE_CYCLES)
+        for _ in range(probed.groups):
+            scenario.extend(probed.block())
+            scenario.idle(200)
+        return cases.finish(scenario, 2000)
+
+    def test_full_path_delays_no_start(self):
+        lines = self.full_path(20)
+        model = npd.NpdModel()
+        for line in lines:
+            if not model.step(line):
+                break
+            if model.events[-1][1] == "thresh":
+                self.assertEqual(len(model.path), npd.PATH_DEPTH)
+                self.assertIn("started alone", model.events[-1][2])
+                break
+        model, words = run(lines)
+        self.assertEqual(len(detections(words, 2)), npd.PATH_DEPTH)
+        reported = [preamble for _, preamble, _ in detections(words, 0)]
+        self.assertEqual(reported, [p for p in range(48) if 0x0F0F0F0F0F0F >> p & 1] + [1])
+        self.assertFalse(any(npd.choice_code(word) for word in words))
+
+    def test_write_soon_after_another_readout_lists_both_readouts(self):
+        model, words = run(self.full_path(15, neighbour=True, stalled=False))
+        self.assertEqual(detections(words, 1), [])
+        either = words.index(npd.choice_word(0, npd.CHOICE_EITHER))
+        self.assertEqual(words[either + 2], npd.choice_word(0, npd.CHOICE_OR))
+        self.assertEqual(words[either + 27], npd.choice_word(0, npd.CHOICE_END))
+        self.assertEqual([preamble for _, preamble, _ in detections(words[either + 1:either + 2])], [1])
+        self.assertEqual(len(detections(words[either + 3:either + 27])), 24)
+        self.assertEqual([preamble for _, preamble, _ in detections(words[either + 28:])], [1])
+
+    def test_undecided_write_on_a_blocked_path_refused(self):
+        with self.assertRaisesRegex(npd.StimulusError, "may or may not take"):
+            run(self.full_path(15, neighbour=True))
+
+    def queued_into_next_period(self):
+        scenario = cases.Scenario("queued", 11)
+        scenario.start()
+        busy = scenario.air(0, n_id=40, mask=cases.full_mask(48), threshold=0)
+        queued = scenario.air(1, n_id=41, mask=0x0F0F0F0F0F0F, threshold=0)
+        for air in (busy, queued):
+            scenario.configure(air)
+        scenario.idle(2 * npd.SEED_CYCLES)
+        stall = scenario.now
+        for carrier, middle in ((0, None), (1, None), (1, 0xFFFFFFFF)):
+            air = scenario.airs[carrier]
+            for index in range(air.groups):
+                if index == 2 and middle is not None:
+                    scenario.config(1, npd.REG_THRESH, middle)
+                    scenario.idle(200)
+                    scenario.stall(stall, scenario.now)
+                scenario.extend(air.block())
+                scenario.idle(200)
+            scenario.idle(npd.SETTLE_CYCLES)
+        return cases.finish(scenario)
+
+    def test_write_in_next_period_reaches_queued_readout(self):
+        model, words = run(self.queued_into_next_period())
+        self.assertEqual(len(detections(words, 0)), 44)
+        self.assertEqual(detections(words, 1), [])
+        self.assertIn("waits behind carrier 0, takes 4294967295", " ".join(text for _, _, text in model.events))
+
+
+    def test_dropped_readout_hands_over_to_the_next_period(self):
+        scenario = cases.Scenario("handover", 14)
+        scenario.start()
+        busy = scenario.air(0, n_id=40, mask=cases.full_mask(48), threshold=0)
+        queued = scenario.air(1, n_id=41, mask=0x0F0F0F0F0F0F, threshold=0)
+        queued.add_user(1, cases.STRONG)
+        for air in (busy, queued):
+            scenario.configure(air)
+        scenario.idle(2 * npd.SEED_CYCLES)
+        stall = scenario.now
+        for air in (busy, queued, busy):
+            for _ in range(air.groups):
+                scenario.extend(air.block())
+                scenario.idle(200)
+            scenario.idle(npd.SETTLE_CYCLES)
+        scenario.config(1, npd.REG_THRESH, 20000)
+        scenario.idle(200)
+        scenario.stall(stall, scenario.now)
+        model, words = run(cases.finish(scenario))
+        self.assertIn("waits behind carrier 0, takes 20000", " ".join(text for _, _, text in model.events))
+        self.assertEqual([preamble for _, preamble, _ in detections(words, 1)], [1])
+        order = [carrier for carrier, _, _ in detections(words)]
+        self.assertEqual(order, [0] * (npd.PATH_DEPTH + 44) + [1])
+        self.assertEqual(statuses(words), [(0, 1 << npd.DROP, 1 << npd.DROP)])
+
+
+class LateReportTest(unittest.TestCase):
+    def build(self, offset):
+        scenario = cases.Scenario("late", 12)
+        scenario.start()
+        air = scenario.air(0, n_id=42, mask=cases.full_mask(48), threshold=0)
+        scenario.configure(air)
+        scenario.idle(npd.SEED_CYCLES)
+        stall = scenario.now
+        for _ in range(air.groups):
+            scenario.extend(air.block())
+            scenario.idle(200)
+        scenario.idle(npd.SETTLE_CYCLES)
+        scenario.stall(stall, scenario.now)
+        scenario.idle(offset)
+        scenario.config(0, npd.REG_CTRL, 0)
+        return cases.finish(scenario)
+
+    def test_disable_before_space_returns_leaves_two_late_reports(self):
+        model, words = run(self.build(npd.SPACE_RETURN_CYCLES - 1))
+        begin = words.index(npd.choice_word(0, npd.LATE_BEGIN))
+        self.assertEqual(begin, 1 + 17)
+        self.assertEqual(words[begin + 3], npd.choice_word(0, npd.LATE_END))
+        reported = [preamble for _, preamble, _ in detections(words)]
+        self.assertEqual(reported[17:], [reported[16] + 1, reported[16] + 2])
+        self.assertEqual(statuses(words[begin + 4:]), [(0, 1 << npd.DISABLE, 1 << npd.DISABLE)])
+
+    def test_disable_on_the_release_line_also_listed(self):
+        model, words = run(self.build(0))
+        self.assertEqual(len(detections(words)), 17 + 2)
+        self.assertEqual(sum(1 for word in words if npd.late_code(word)), 2)
+
+    def test_disable_after_space_may_return_refused(self):
+        with self.assertRaisesRegex(npd.StimulusError, "disable of carrier 0"):
+            run(self.build(npd.SPACE_RETURN_CYCLES))
+
+
 class StreamRuleTest(unittest.TestCase):
     def test_first_line_after_core_reset_ignored(self):
         scenario = cases.Scenario("reset", 3)
