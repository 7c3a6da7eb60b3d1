#!/usr/bin/env python3
"""Self-checks of the Rumilly-PTA reference model and of the committed test cases."""

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

import gen_vectors
import rumilly_model as model

CASES = {case.name: case for case in gen_vectors.CASES}
FLOAT_TOLERANCE = 4


def run_case(name):
    lanes, pilot_words = gen_vectors.case_inputs(CASES[name])
    return model.acquire(lanes, pilot_words), lanes, pilot_words


def correlation_of(real_values, imag_values):
    return np.array(real_values, dtype=np.int64), np.array(imag_values, dtype=np.int64)


class ExpectationMixin:

    def expect_rank_zero_lags(self, acquisition, expected):
        """expected maps a window 0 to 7 to its lag."""
        found = {window: acquisition.peak_lists[window][0].lag for window in expected}
        self.assertEqual(found, expected)

    def expect_record(self, acquisition, **fields):
        record = acquisition.record
        found = {name: getattr(record, name) for name in fields}
        self.assertEqual(found, fields)


class TwiddleAndLayout(unittest.TestCase):

    def test_twiddle_table(self):
        self.assertEqual(len(model.TWIDDLE_COS), 256)
        self.assertEqual((model.TWIDDLE_COS[0], model.TWIDDLE_SIN[0]), (16384, 0))
        self.assertEqual((model.TWIDDLE_COS[128], model.TWIDDLE_SIN[128]), (0, 16384))
        self.assertEqual((model.TWIDDLE_COS[64], model.TWIDDLE_SIN[64]), (11585, 11585))
        self.assertEqual((model.TWIDDLE_COS[255], model.TWIDDLE_SIN[255]), (-16383, 201))

    def test_round_half_away(self):
        self.assertEqual([model.round_half_away(v) for v in (2.5, -2.5, 2.4999, -0.5, 0.49)],
                         [3, -3, 2, -1, 0])

    def test_lane_word_packing(self):
        samples = [(j % 16) - 8 for j in range(model.SAMPLES_PER_LANE)]
        words = model.words_from_samples(samples)
        self.assertEqual(len(words), 128)
        self.assertEqual(words[0], 0x76543210fedcba98)
        self.assertEqual(model.samples_from_words(words), samples)

    def test_pilot_store_pairs(self):
        axi_words = list(range(0x1000, 0x1000 + 512))
        store = model.pilot_store_from_axi(axi_words)
        self.assertEqual(store[5], (0x1000 + 261) << 32 | (0x1000 + 5))
        for m in range(256):
            k = model.bit_reverse(m, 8)
            self.assertEqual(model.bit_reverse(2 * m, 9), k)
            self.assertEqual(model.bit_reverse(2 * m + 1, 9), k + 256)

    def test_peak_word_layout(self):
        peak = model.Peak(magnitude=(1 << 22) + 1023, lag=511, real=-2, imag=3)
        word = model.peak_word(peak)
        self.assertEqual(word & 0xFFFF, 0xFFFE)
        self.assertEqual((word >> 16) & 0xFFFF, 3)
        self.assertEqual((word >> 32) & 0x1FF, 511)
        self.assertEqual(word >> 41, (1 << 22) + 1023)
        self.assertEqual(model.peak_from_word(word)["real"], -2)
        with self.assertRaises(OverflowError):
            model.peak_word(model.Peak(magnitude=1 << 23, lag=0, real=0, imag=0))

    def test_record_layout(self):
        record = model.Record(timing=0x1AB, xy_skew=0x155, iq_skew_x=2, iq_skew_y=510,
                              agree=0xA, level=0x5C, sequence=0xBEEF)
        word = record.word()
        self.assertEqual(word & 0x1FF, 0x1AB)
        self.assertEqual((word >> 9) & 0x1FF, 0x155)
        self.assertEqual((word >> 18) & 0x1FF, 2)
        self.assertEqual((word >> 27) & 0x1FF, 510)
        self.assertEqual((word >> 36) & 0xF, 0xA)
        self.assertEqual((word >> 40) & 0xFF, 0x5C)
        self.assertEqual(word >> 48, 0xBEEF)


class PilotScaling(unittest.TestCase):

    def test_rule_holds_and_is_nearly_reached(self):
        words = model.pilot_axi_words(model.make_pilot(1))
        powers = [re * re + im * im for re, im in map(model.pilot_parts, words)]
        self.assertLessEqual(max(powers), model.PILOT_POWER_LIMIT)
        self.assertGreater(max(powers), 0.999 * model.PILOT_POWER_LIMIT)

    def test_over_scale_breaks_rule(self):
        words = model.pilot_axi_words(model.make_pilot(1), over_scale=4.0)
        powers = [re * re + im * im for re, im in map(model.pilot_parts, words)]
        self.assertGreater(max(powers), model.PILOT_POWER_LIMIT)


class Correlation(ExpectationMixin, unittest.TestCase):

    def test_peak_at_lane_delay(self):
        for name in ("basic", "skew", "iqneg", "wrap", "noise"):
            with self.subTest(case=name):
                acquisition, _, _ = run_case(name)
                delays = CASES[name].delays
                expected = {window: delays[lane] for window, (lane, _) in enumerate(model.WINDOW_SOURCES)}
                self.expect_rank_zero_lags(acquisition, expected)

    def test_i_only_and_q_only_windows(self):
        pilot = model.make_pilot(21)
        store = model.pilot_store_from_axi(model.pilot_axi_words(pilot))
        lanes = model.make_lane_samples(pilot, {"xi": 45, "xq": 300, "yi": 0, "yq": 0})

        in_phase = model.load_window(lanes["xi"], 0)
        quadrature = model.load_window(lanes["xq"], 1)
        self.assertFalse(np.any(in_phase[1]))
        self.assertFalse(np.any(quadrature[0]))

        self.assertEqual(model.rank_peaks(*model.correlate(*in_phase, store))[0].lag, 45)
        self.assertEqual(model.rank_peaks(*model.correlate(*quadrature, store))[0].lag, 300)

    def test_float_reference_agrees(self):
        for name in ("basic", "noise", "ties", "saturate"):
            acquisition, lanes, pilot_words = run_case(name)
            for window, (lane, _) in enumerate(model.WINDOW_SOURCES):
                with self.subTest(case=name, window=window):
                    loaded = model.load_window(lanes[lane], window)
                    reference = model.float_correlation(*loaded, pilot_words)
                    real, imag = acquisition.correlations[window]
                    self.assertLessEqual(np.max(np.abs(reference.real - real)), FLOAT_TOLERANCE)
                    self.assertLessEqual(np.max(np.abs(reference.imag - imag)), FLOAT_TOLERANCE)

    def test_no_clamp_is_reached(self):
        full_scale = [-8] * model.SAMPLES_PER_LANE
        alternating = [(-8, 7)[i % 2] for i in range(model.SAMPLES_PER_LANE)]
        random_full = model.make_lane_samples(model.make_pilot(31), {lane: 0 for lane in model.LANES},
                                              amplitude=8.0)["xi"]
        corner_words = [0x80008000] * 512
        for samples in (full_scale, alternating, random_full):
            for window in (0, 1):
                tallies = {step: model.Saturation() for step in ("forward", "multiply", "inverse")}
                model.correlate(*model.load_window(samples, window),
                                model.pilot_store_from_axi(corner_words), tallies)
                for step, tally in tallies.items():
                    with self.subTest(step=step, window=window):
                        self.assertEqual(tally.clamped, 0)
                        self.assertLess(tally.largest, 24000)

    def test_keep16_rejects_overflow(self):
        tally = model.Saturation()
        kept = model.keep16(np.array([-32768, 0, 32767]), tally)
        self.assertEqual(list(kept), [-32768, 0, 32767])
        with self.assertRaises(OverflowError):
            model.keep16(np.array([-40000, 40000]), tally)
        self.assertEqual(tally.clamped, 2)


class Ranking(ExpectationMixin, unittest.TestCase):

    def test_tie_break_on_lag(self):
        real = np.zeros(model.POINTS, dtype=np.int64)
        imag = np.zeros(model.POINTS, dtype=np.int64)
        for lag, value in ((300, (3, 4)), (5, (5, 0)), (17, (0, -5)), (499, (-4, 3)), (200, (6, 0))):
            real[lag], imag[lag] = value
        ranked = model.rank_peaks(real, imag)
        self.assertEqual([peak.lag for peak in ranked[:5]], [200, 5, 17, 300, 499])
        self.assertEqual([peak.lag for peak in ranked[5:]], [0, 1, 2])

    def test_lists_split_over_lanes_merge_to_same_result(self):
        acquisition, _, _ = run_case("ties")
        for window, (real, imag) in enumerate(acquisition.correlations):
            magnitude = model.magnitudes(real, imag)
            merged = []
            for residue in range(4):
                lags = [lag for lag in range(model.POINTS) if lag % 4 == residue]
                partial = sorted(lags, key=lambda lag: (-int(magnitude[lag]), lag))[:8]
                merged += partial
            merged = sorted(merged, key=lambda lag: (-int(magnitude[lag]), lag))[:8]
            self.assertEqual(merged, [peak.lag for peak in acquisition.peak_lists[window]])

    def test_ties_case_has_tied_entries(self):
        acquisition, _, _ = run_case("ties")
        self.assertEqual(gen_vectors.tied_entries(acquisition), 64)
        self.assertEqual([peak.lag for peak in acquisition.peak_lists[0][:4]], [2, 130, 258, 386])
        self.assertEqual([peak.lag for peak in acquisition.peak_lists[5]], list(range(8)))


class Estimator(ExpectationMixin, unittest.TestCase):

    def lists_with(self, candidates):
        """candidates maps a window to its rank-0 (magnitude, lag)."""
        lists = []
        for window in range(model.WINDOWS):
            magnitude, lag = candidates.get(window, (100, 0))
            lists.append([model.Peak(magnitude, lag, 0, 0)] + [model.Peak(1, 1, 0, 0)] * 7)
        return lists

    def test_skew_signs(self):
        pilot = model.make_pilot(41)
        words = model.pilot_axi_words(pilot)
        late = model.acquire(model.make_lane_samples(pilot, {"xi": 10, "xq": 12, "yi": 10, "yq": 8}), words)
        self.expect_record(late, iq_skew_x=2, iq_skew_y=510, xy_skew=0, timing=10)
        early = model.acquire(model.make_lane_samples(pilot, {"xi": 12, "xq": 10, "yi": 15, "yq": 17}), words)
        self.expect_record(early, iq_skew_x=510, iq_skew_y=2, xy_skew=3, timing=12)

    def test_window_choice_and_agree(self):
        lists = self.lists_with({0: (500, 7), 2: (500, 9), 1: (400, 3), 3: (401, 4),
                                 4: (300, 20), 6: (300, 20), 5: (10, 30), 7: (10, 30)})
        record = model.estimate(lists, sequence=65537)
        self.assertEqual(record.lags, {"xi": 7, "xq": 4, "yi": 20, "yq": 30})
        self.assertEqual(record.agree, 0b1100)
        self.assertEqual(record.sequence, 1)

    def test_level_codes_smallest_lane(self):
        lists = self.lists_with({0: (0x7F000, 0), 1: (0x5A00, 0), 4: (0x30000, 0), 5: (0x40000, 0)})
        # 0x5A00 has its leading one at bit 14, followed by 011
        self.assertEqual(model.estimate(lists).level, 14 << 3 | 0b011)
        self.assertEqual(model.level_code(0), 0)
        self.assertEqual(model.level_code(1), 0)
        self.assertEqual(model.level_code(5), 2 << 3 | 0b010)

    def test_disagree_case(self):
        acquisition, _, _ = run_case("disagree")
        self.expect_record(acquisition, timing=60, iq_skew_x=9, xy_skew=20, iq_skew_y=1, agree=0b1001)

    def test_wrong_expected_value_is_caught(self):
        acquisition, _, _ = run_case("skew")
        self.expect_record(acquisition, iq_skew_x=2, iq_skew_y=510, xy_skew=37)
        with self.assertRaises(AssertionError):
            self.expect_record(acquisition, iq_skew_x=510)
        with self.assertRaises(AssertionError):
            self.expect_rank_zero_lags(acquisition, {0: 0, 1: 3})


class BenchCases(unittest.TestCase):

    def test_echoes_fill_one_list_per_window(self):
        acquisition, _, _ = run_case("echoes")
        lane_periods = CASES["echoes"].echoes
        for window, (lane, first) in enumerate(model.WINDOW_SOURCES):
            with self.subTest(window=window):
                echoes = lane_periods[lane][first // model.POINTS]
                lags = [peak.lag for peak in acquisition.peak_lists[window]]
                self.assertEqual(sorted(lags), sorted(echoes))
                self.assertEqual(len({(lag % 2, lag // 256) for lag in lags}), 1)

    def test_echoes_have_near_ties(self):
        acquisition, _, _ = run_case("echoes")
        self.assertGreater(gen_vectors.tied_entries(acquisition), 0)

    def test_rotated_cases(self):
        for name in ("noise_rot1", "disagree_rot1"):
            with self.subTest(case=name):
                _, lanes, pilot_words = run_case(name)
                _, base_lanes, base_pilot = run_case(CASES[name].rotated_from)
                self.assertEqual(pilot_words, base_pilot)
                for lane in model.LANES:
                    words = model.words_from_samples(lanes[lane])
                    base_words = model.words_from_samples(base_lanes[lane])
                    self.assertEqual(words, [base_words[(n + 32) % 128] for n in range(128)])

    def test_level_extremes(self):
        dead, _, _ = run_case("dead")
        self.assertEqual(dead.record.levels["yi"], 0)
        self.assertEqual(dead.record.level, 0)
        faint, _, _ = run_case("faint")
        self.assertLess(faint.record.levels["xq"], 32)
        self.assertEqual(faint.record.level, model.level_code(faint.record.levels["xq"]))
        loud, _, _ = run_case("loud")
        self.assertGreaterEqual(loud.record.level >> 3, 16)

    def test_level_mantissa_bits_take_both_values(self):
        levels = [run_case(case.name)[0].record.level for case in gen_vectors.CASES]
        for bit in range(3):
            with self.subTest(bit=bit):
                self.assertEqual({level >> bit & 1 for level in levels}, {0, 1})


class CommittedCases(unittest.TestCase):

    def test_cases_match_model(self):
        root = gen_vectors.REPOSITORY / "tests" / "cases"
        for case in gen_vectors.CASES:
            expected = gen_vectors.case_files(case)
            self.assertEqual(expected, gen_vectors.case_files(case))
            for file_name, text in expected.items():
                with self.subTest(case=case.name, file=file_name):
                    path = root / case.name / file_name
                    self.assertTrue(path.is_file(), f"{path} is missing, run {gen_vectors.GENERATOR}")
                    self.assertEqual(path.read_text(), text, f"{path} is stale, run {gen_vectors.GENERATOR}")

    def test_release_cases_match_model(self):
        root = gen_vectors.REPOSITORY / "eco" / "cases"
        for case in gen_vectors.ECO_CASES:
            for file_name, text in gen_vectors.case_files(case).items():
                with self.subTest(case=case.name, file=file_name):
                    path = root / case.name / file_name
                    self.assertTrue(path.is_file(), f"{path} is missing, run {gen_vectors.GENERATOR} --eco")
                    self.assertEqual(path.read_text(), text, f"{path} is stale, run {gen_vectors.GENERATOR} --eco")


class ReleaseCases(unittest.TestCase):

    def test_faint_rise_level_from_second_window(self):
        case = next(case for case in gen_vectors.ECO_CASES if case.name == "faint_rise")
        acquisition = model.acquire(*gen_vectors.case_inputs(case))
        first, second = (acquisition.peak_lists[window][0] for window in model.LANE_WINDOWS["xi"])
        self.assertGreater(second.magnitude, first.magnitude)
        self.assertLess(second.magnitude, 1 << 13)
        record = acquisition.record
        self.assertEqual((record.timing, record.agree & 1), (second.lag, 0))
        self.assertEqual(record.level, model.level_code(second.magnitude))
        # XI's code stays the smallest with any of its three low bits changed, so the level field
        # shows each of them
        others = min(model.level_code(record.levels[lane]) for lane in ("xq", "yi", "yq"))
        self.assertGreater(others, record.level | 7)

    def test_faint_rise_y_level_from_second_window(self):
        case = next(case for case in gen_vectors.ECO_CASES if case.name == "faint_rise_y")
        acquisition = model.acquire(*gen_vectors.case_inputs(case))
        first, second = (acquisition.peak_lists[window][0] for window in model.LANE_WINDOWS["yi"])
        self.assertGreater(second.magnitude, first.magnitude)
        self.assertLess(second.magnitude, 1 << 13)
        record = acquisition.record
        self.assertEqual((record.lags["yi"], record.agree >> 2 & 1), (second.lag, 0))
        self.assertEqual(record.level, model.level_code(second.magnitude))
        others = min(model.level_code(record.levels[lane]) for lane in ("xi", "xq", "yq"))
        self.assertGreater(others, record.level | 7)

    def check_level_from_window(self, name, window):
        case = next(case for case in gen_vectors.ECO_CASES if case.name == name)
        acquisition = model.acquire(*gen_vectors.case_inputs(case))
        lane = next(lane for lane, windows in model.LANE_WINDOWS.items() if window in windows)
        first, second = (acquisition.peak_lists[w][0] for w in model.LANE_WINDOWS[lane])
        taken, passed = (first, second) if window == model.LANE_WINDOWS[lane][0] else (second, first)
        self.assertGreater(taken.magnitude, passed.magnitude)
        self.assertLess(taken.magnitude, 1 << 13)
        record = acquisition.record
        self.assertEqual((record.lags[lane], record.agree >> model.LANES.index(lane) & 1), (taken.lag, 0))
        self.assertEqual(record.level, model.level_code(taken.magnitude))
        others = min(model.level_code(record.levels[other]) for other in model.LANES if other != lane)
        self.assertGreater(others, record.level | 7)
        # Bit 2 clear, so a code raised by 4 at step 13 also shows
        self.assertEqual(record.level & 4, 0)

    def test_faint_fall_level_from_first_window(self):
        self.check_level_from_window("faint_fall", 0)

    def test_faint_rise_xq_level_from_second_window(self):
        self.check_level_from_window("faint_rise_xq", 3)

    def test_faint_rise_yq_level_from_second_window(self):
        self.check_level_from_window("faint_rise_yq", 7)

    def test_faint_fall_yq_level_from_first_window(self):
        self.check_level_from_window("faint_fall_yq", 5)


if __name__ == "__main__":
    unittest.main()
