import math
import os
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))
sys.path.insert(0, os.path.join(ROOT, "tests"))

import npd_model as npd  # noqa: E402
import gen_cases as cases  # noqa: E402


def gold_by_definition(c_init, length, nc=1600):
    # 3GPP TS 36.211, section 7.2, written out term by term
    total = nc + length
    x1 = [1] + [0] * 30
    x2 = [(c_init >> i) & 1 for i in range(31)]
    for n in range(total):
        x1.append((x1[n + 3] + x1[n]) % 2)
        x2.append((x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2)
    return [(x1[n + nc] + x2[n + nc]) % 2 for n in range(length)]


def word_of(bits):
    return sum(bit << index for index, bit in enumerate(bits))


def run(lines, hist_depth=npd.HIST_DEPTH):
    model = npd.NpdModel(hist_depth)
    return model, model.run(lines)


def detections(words, carrier=None):
    found = []
    for word in words:
        if word >> 62 == npd.KIND_DETECT and (carrier is None or (word >> 59) & 7 == carrier):
            found.append(((word >> 59) & 7, (word >> 53) & 63, word & 0xFFFFFFFF))
    return found


def statuses(words):
    return [((word >> 59) & 7, (word >> 54) & 31, (word >> 49) & 31)
            for word in words if word >> 62 == npd.KIND_STATUS and word != npd.END_MARKER]


def single_carrier(users=(), threshold=None, mask=None, rounds=9, seed=5, rank=None):
    scenario = cases.Scenario("test", seed)
    scenario.start()
    if rank is not None:
        scenario.block_config(npd.REG_RANK, rank)
    air = scenario.air(0, n_id=33, group=3, mask=mask if mask is not None else 0x0F0F0F0F0F0F,
                       threshold=threshold)
    for preamble in users:
        air.add_user(preamble, cases.STRONG)
    scenario.configure(air)
    scenario.play(rounds, (0,), gaps=lambda s, position: s.idle(200))
    return scenario, air


class GoldSequenceTest(unittest.TestCase):
    def test_fast_matches_definition(self):
        for c_init in (0, 1, 2, 503, 0x1FF, 0x2AAAAAAA, 0x7FFFFFFF):
            self.assertEqual(npd.gold_sequence(c_init, 1400), gold_by_definition(c_init, 1400), c_init)

    def test_known_words(self):
        # first 32 bits of c(n), bit n at position n, from the definition above
        self.assertEqual(word_of(npd.gold_sequence(0, 32)), word_of(gold_by_definition(0, 32)))
        self.assertEqual(word_of(npd.gold_sequence(0, 32)), 0x5E485840)
        self.assertEqual(word_of(npd.gold_sequence(1, 32)), 0x2EC0C140)
        self.assertEqual(word_of(npd.gold_sequence(503, 32)), 0x23081FF9)

    def test_hop_offsets_follow_formula(self):
        for n_id in (0, 1, 77, 503):
            c = gold_by_definition(n_id, 10 * npd.MAX_REPETITIONS)
            f = 0
            expected = []
            for t in range(npd.MAX_REPETITIONS):
                total = sum(c[n] * 2 ** (n - 10 * t - 1) for n in range(10 * t + 1, 10 * t + 10))
                f = (f + total % 11 + 1) % 12
                expected.append(f if t else 0)
            self.assertEqual(list(npd.hop_offsets(n_id)), expected, n_id)


class HoppingTest(unittest.TestCase):
    def test_known_positions(self):
        # N_ID 0, n_init 0, one repetition: subcarriers 0, 1, 7, 6
        offsets = npd.hop_offsets(0)
        self.assertEqual([npd.hop_position(0, group, offsets) for group in range(4)], [0, 1, 7, 6])

    def test_permutation_in_every_group(self):
        for n_id in (0, 5, 311, 511):
            offsets = npd.hop_offsets(n_id)
            for group in range(4 * npd.MAX_REPETITIONS):
                positions = [npd.hop_position(n, group, offsets) for n in range(12)]
                self.assertEqual(sorted(positions), list(range(12)), (n_id, group))
                for n, x in enumerate(positions):
                    self.assertEqual(npd.hop_preamble(x, group, offsets), n, (n_id, group, x))

    def test_beat_tones_opposite_parity(self):
        for n_id in (0, 9, 400):
            offsets = npd.hop_offsets(n_id)
            for group in range(4 * 16):
                for x in range(0, 12, 2):
                    even = npd.hop_preamble(x, group, offsets)
                    odd = npd.hop_preamble(x + 1, group, offsets)
                    self.assertEqual((even + odd) % 2, 1, (n_id, group, x))


class TableTest(unittest.TestCase):
    def test_log_table_is_rounded_log(self):
        self.assertEqual(npd.LOG_TABLE, tuple(int(8 * math.log2(1 + m / 8) + 0.5) for m in range(8)))

    def test_log_code_boundaries(self):
        expected = {0: 0, 1: 0, 2: 8, 3: 13, 4: 16, 7: 22, 8: 24, 9: 25, 15: 31, 16: 32,
                  2 ** 31: 248, 2 ** 32 - 1: 255, 0xF0000000: 8 * 31 + 7}
        for energy, code in expected.items():
            self.assertEqual(npd.log_code(energy), code, energy)
        full_scale = (-32768) * (-32768) * 2
        self.assertEqual(npd.log_code(full_scale), 248)

    def test_ratio_table_is_rounded_power(self):
        self.assertEqual(npd.RATIO_TABLE, tuple(int(256 * 2 ** (m / 8) + 0.5) for m in range(8)))

    def test_ratio_boundaries(self):
        expected = {-5: 256, 0: 256, 1: 279, 7: 470, 8: 512, 9: 558, 56: 32768,
                  63: 470 * 128, 64: 65535, 255: 65535}
        for difference, ratio in expected.items():
            self.assertEqual(npd.linear_ratio(difference), ratio, difference)


class HistoryTest(unittest.TestCase):
    def test_rank_select(self):
        row = [9, 3, 7, 1, 15, 2, 11, 4, 14, 6, 13, 5, 12, 8, 10, 0]
        self.assertEqual(npd.noise_floor(row, 0), 0)
        self.assertEqual(npd.noise_floor(row, 7), 7)
        self.assertEqual(npd.noise_floor(row, 15), 15)
        short = row[:12]
        self.assertEqual(npd.noise_floor(short, 11), 15)
        self.assertEqual(npd.noise_floor(short, 14), 15)
        self.assertEqual(npd.noise_floor([5, 5, 1, 5], 0), 1)
        self.assertEqual(npd.noise_floor([5, 5, 1, 5], 1), 5)

    def test_shift_drops_oldest(self):
        row = list(range(16))
        npd.shift_in(row, 99)
        self.assertEqual(row, list(range(1, 16)) + [99])

    def test_rank_changes_sums(self):
        sums = {}
        for rank in (0, 7, 15):
            scenario, air = single_carrier(users=(1,), threshold=0, rank=rank)
            model, words = run(cases.finish(scenario))
            sums[rank] = detections(words)
        self.assertGreater(sums[0][0][2], sums[7][0][2])
        self.assertGreater(sums[7][0][2], sums[15][0][2])

    def test_depth_parameter(self):
        scenario, air = single_carrier(users=(1,), threshold=0, mask=0x2, rounds=21, rank=15)
        lines = cases.finish(scenario)
        deep = detections(run(lines, 16)[1])
        shallow = detections(run(lines, 12)[1])
        model = npd.NpdModel(12)
        model.run(lines)
        self.assertEqual(len(model.history[(0, 0, 0)]), 12)
        self.assertNotEqual(deep, shallow)


class DetectionTest(unittest.TestCase):
    def test_planted_preamble_detected(self):
        scenario, air = single_carrier(users=(1, 26))
        model, words = run(cases.finish(scenario))
        found = detections(words)
        periods = model.stats["periods"]
        self.assertGreaterEqual(periods, 2)
        self.assertEqual(sorted({preamble for _, preamble, _ in found}), [1, 26])
        self.assertEqual(len(found), 2 * periods)
        self.assertTrue(all(total >= air.threshold for _, _, total in found))

    def test_noise_alone_not_detected(self):
        scenario, air = single_carrier()
        model, words = run(cases.finish(scenario))
        self.assertGreaterEqual(model.stats["periods"], 2)
        self.assertEqual(detections(words), [])

    def test_unconfigured_user_not_reported(self):
        scenario, air = single_carrier(users=(4,))
        model, words = run(cases.finish(scenario))
        self.assertEqual(detections(words), [])


class ReportPathTest(unittest.TestCase):
    def stalled_readout(self, during_stall=None, after_stall=None, reset=None):
        # periods end in rounds 9 and 17, the first one inside the stall
        scenario = cases.Scenario("path", 9)
        scenario.start()
        air = scenario.air(0, n_id=12, repetitions=2, group=6, mask=cases.full_mask(48), threshold=0)
        scenario.configure(air)
        hooks = {(8, 0): lambda s: s.marks.__setitem__("stall", s.now)}
        if during_stall:
            hooks[(12, 0)] = during_stall
        if reset:
            hooks[(13, 0)] = reset
        hooks[(14, 0)] = lambda s: s.stall(s.marks["stall"], s.now)
        if after_stall:
            hooks[(15, 0)] = after_stall
        scenario.play(20, (0,), hooks=hooks, gaps=lambda s, position: s.idle(100))
        return cases.finish(scenario)

    def test_path_holds_seventeen_while_stalled(self):
        model = npd.NpdModel()
        deepest = 0
        for line in self.stalled_readout():
            if not model.step(line):
                break
            deepest = max(deepest, len(model.path))
        self.assertEqual(deepest, 17)
        self.assertEqual(len(detections(model.output)), 2 * 44)

    def test_status_goes_first(self):
        lines = self.stalled_readout(during_stall=lambda s: s.config(0, npd.REG_THRESH, 5))
        model, words = run(lines)
        kinds = [word >> 62 for word in words if word not in (npd.RESET_MARKER, npd.END_MARKER)]
        self.assertEqual(kinds.index(npd.KIND_STATUS), 17)
        self.assertEqual(kinds.count(npd.KIND_STATUS), 1)
        self.assertEqual(statuses(words), [(0, 1 << npd.CONFIG, 1 << npd.CONFIG)])

    def test_sticky_and_clear(self):
        def events(s):
            s.config(0, npd.REG_THRESH, 5)
            s.config(0, npd.REG_CELL, 5)

        def later(s):
            s.block_config(npd.REG_STATUS_CLEAR, 0)
            s.idle(150)
            s.enable(0, False)

        model, words = run(self.stalled_readout(during_stall=events, after_stall=later))
        self.assertEqual(statuses(words), [(0, 1 << npd.CONFIG, 1 << npd.CONFIG),
                                           (0, 1 << npd.DISABLE, 1 << npd.DISABLE)])

    def test_clear_keeps_own_cause(self):
        def events(s):
            s.config(0, npd.REG_THRESH, 5)
            s.idle(150)
            s.block_config(npd.REG_STATUS_CLEAR, 0)

        model, words = run(self.stalled_readout(during_stall=events))
        self.assertEqual(statuses(words), [(0, 1 << npd.CONFIG, 1 << npd.CONFIG)])
        self.assertEqual(model.sticky, 0)

    def test_core_reset_keeps_port_report(self):
        reset = cases.reset_then(True, False, cases.config_word(0, npd.REG_CTRL, 1),
                                 cases.config_word(0, npd.REG_CTRL, 0))
        model, words = run(self.stalled_readout(reset=lambda s: reset(s)))
        marker = words.index(npd.RESET_MARKER, 1)
        self.assertEqual([preamble for _, preamble, _ in detections(words[marker + 1:])], [1])
        configured = [p for p in range(2, 48) if cases.full_mask(48) >> p & 1]
        self.assertEqual([preamble for _, preamble, _ in detections(words[:marker])],
                         configured[:16])

    def test_noc_reset_loses_path(self):
        def reset(s):
            s.noc_reset(s.now, s.now + npd.RESET_MIN_LINES)
        model, words = run(self.stalled_readout(reset=reset))
        marker = words.index(npd.RESET_MARKER, 1)
        self.assertEqual(len(detections(words[:marker])), 17)
        self.assertEqual(len(detections(words[marker + 1:])), 44 - 17 + 44)


class StreamRuleTest(unittest.TestCase):
    def test_first_line_after_core_reset_ignored(self):
        scenario = cases.Scenario("reset", 3)
        scenario.start()
        air = scenario.air(0, n_id=1, group=3, mask=0x3, threshold=0)
        scenario.configure(air, skip=(npd.REG_THRESH,))
        scenario.reset(core=True, noc=False)
        scenario.config(0, npd.REG_CTRL, 1)
        scenario.configure(air, enable=False, skip=(npd.REG_THRESH,))
        scenario.config(0, npd.REG_THRESH, 1 << 31)
        scenario.enable(0)
        scenario.play(6, (0,), gaps=lambda s, position: s.idle(200))
        model, words = run(cases.finish(scenario))
        self.assertEqual(statuses(words), [])
        self.assertEqual(detections(words), [])

    def test_status_window_enforced(self):
        scenario = cases.Scenario("window", 4)
        scenario.start()
        air = scenario.air(0, n_id=2, group=3, mask=0x3)
        scenario.configure(air)
        scenario.idle(200)
        scenario.play(5, (0,))
        scenario.config(0, npd.REG_SEED, 1)
        with self.assertRaisesRegex(npd.StimulusError, "write to an enabled carrier"):
            run(cases.finish(scenario))

    def test_seeding_skip_and_window(self):
        def build(gap):
            scenario = cases.Scenario("seed", 6)
            scenario.start()
            air = scenario.air(0, n_id=2, group=0, mask=0x3, threshold=0)
            scenario.configure(air, enable=False)
            scenario.idle(300)
            scenario.enable(0)
            scenario.idle(gap)
            scenario.play(8, (0,))
            return cases.finish(scenario)

        model, words = run(build(0))
        self.assertEqual(model.stats["periods"], 1)
        model, words = run(build(npd.SEED_CYCLES))
        self.assertEqual(model.stats["periods"], 2)
        with self.assertRaisesRegex(npd.StimulusError, "may still be seeding"):
            run(build(npd.SEED_CYCLES // 2))

    def test_corner_beat_after_break_while_seeding(self):
        def build(gap):
            scenario = cases.Scenario("clash", 7)
            scenario.start()
            first = scenario.air(0, n_id=5, group=0, mask=0x3, threshold=0)
            second = scenario.air(1, n_id=6, group=1, mask=0x3, threshold=0)
            scenario.configure(first)
            scenario.configure(second, enable=False)
            scenario.idle(300)
            scenario.play(1, (0,))
            words = first.block()
            scenario.enable(1)
            scenario.idle(gap - 7)
            scenario.extend(words[:5] + [words[9]])
            scenario.extend(second.block())
            return cases.finish(scenario)

        # pair 4 of carrier 0 writes back, pair 9 breaks the order, then carrier 1's first beat
        model, words = run(build(7))
        self.assertNotIn("clashes", model.stats)
        model, words = run(build(npd.SEED_CYCLES + 10))
        self.assertEqual(model.stats["clashes"], 1)
        with self.assertRaisesRegex(npd.StimulusError, "right after an order break while it may still be seeding"):
            run(build(npd.SEED_MIN_CYCLES + 16))

    def test_order_break_arms_carrier(self):
        scenario = cases.Scenario("order", 8)
        scenario.start()
        air = scenario.air(0, n_id=4, group=3, mask=0x3, threshold=0)
        scenario.configure(air)
        edits = {(3, 0): cases.drop_beat(30)}
        scenario.play(10, (0,), edits=edits, gaps=lambda s, position: s.idle(250))
        model, words = run(cases.finish(scenario))
        self.assertEqual(statuses(words), [(0, 1 << npd.ORDER, 1 << npd.ORDER)])
        self.assertEqual(model.stats["periods"], 1)
        self.assertEqual(len(detections(words)), 2)



class FullLoadTest(unittest.TestCase):
    def test_full_scale_sums_reach_the_largest_value(self):
        scenario = cases.Scenario("full", 3)
        scenario.start()
        largest = npd.ANTENNAS * 4 * npd.MAX_REPETITIONS * npd.RATIO_SATURATED
        air = scenario.air(2, kind=cases.FullScaleAir, n_id=90, repetitions=npd.MAX_REPETITIONS,
                           mask=(1 << npd.PREAMBLES) - 1, threshold=largest, seed=183)
        scenario.configure(air)
        scenario.idle(npd.SEED_CYCLES)
        scenario.play(air.groups, (2,))
        model, words = run(cases.finish(scenario))
        found = detections(words)
        self.assertEqual([preamble for _, preamble, _ in found], list(range(npd.PREAMBLES)))
        self.assertTrue(all(total == largest for _, _, total in found))
        self.assertLess(largest, 1 << 27)

    def test_late_enable_meets_the_seeding_bound(self):
        lines = cases.case_mixed()
        enable = cases.config_word(5, npd.REG_CTRL, 1)
        start = lines.index(enable)
        flagged = [index for index, line in enumerate(lines)
                   if line >> 64 & 0xFFFF == cases.tone_tag(5, 0, 0, flag=1) and line & cases.VALID]
        self.assertEqual(flagged[0] - start, npd.SEED_CYCLES)
        self.assertTrue(all(line & cases.VALID for line in lines[start:flagged[0]]))
        model, words = run(lines)
        self.assertTrue(detections(words, 5))

    def test_lead_enables_meet_the_seeding_bound(self):
        lines = cases.case_lead()
        model, words = run(lines)
        enables = [(time, int(text.split()[1]), int(text.split()[-1]))
                   for time, kind, text in model.events if kind == "enable"]
        self.assertEqual(len(enables), 3 * npd.CARRIERS)
        for number, (time, carrier, deadline) in enumerate(enables):
            flag = cases.tone_tag(carrier, 0, 0, flag=1)
            first = next(index for index in range(time, len(lines))
                         if lines[index] & cases.VALID and lines[index] >> 64 & 0xFFFF == flag)
            self.assertEqual(first, deadline)
            if number < 2 * npd.CARRIERS:
                # one carrier at a time, with tones of active carriers on every line after
                # carrier 0's first enable
                self.assertEqual(first - time, npd.SEED_CYCLES)
                if number:
                    self.assertTrue(all(line & cases.VALID and not line >> 79 & 1
                                        for line in lines[time + 1:first]))
            else:
                # all eight queued, the k-th at k x SEED_CYCLES
                self.assertEqual(first - time, npd.SEED_CYCLES * (carrier + 1))
        self.assertEqual(len(detections(words)), model.stats["periods"])


if __name__ == "__main__":
    unittest.main()
