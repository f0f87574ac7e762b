import os
import sys
import unittest

os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from scpmodel import CELLS, GAINS, TAPS                       # noqa: E402
from scpmodel.datapath import (Settings, default_maps, filter_array, select, code, record,  # noqa: E402
                               receive, histogram_groups, histogram_fill, run)
from scpmodel.link import crc8, check_word, encode, sample_word  # noqa: E402


def one_cell_coef(a, b, banks=2):
    """Coefficients A = a, B = b at every gain, cell 0 only."""
    coef = np.zeros((banks, 1, GAINS, 2, TAPS), dtype=np.int64)
    coef[:, 0, :, 0, :] = a
    coef[:, 0, :, 1, :] = b
    return coef


def filter_one(samples, a, b, ped=0, ok=None, bank=None, coef=None):
    samples = np.array(samples, dtype=np.int64)[:, None]
    n = samples.shape[0]
    ok = np.ones((n, 1), dtype=bool) if ok is None else np.array(ok, dtype=bool)[:, None]
    bank = np.zeros(n, dtype=np.int64) if bank is None else np.array(bank, dtype=np.int64)
    coef = one_cell_coef(a, b) if coef is None else coef
    peds = np.full((2, 1, GAINS), ped, dtype=np.int64)
    return filter_array(samples, ok, bank, coef, peds)


class Crc(unittest.TestCase):

    def division(self, bits):
        """CRC by long division: first 8 message bits inverted (init 0xFF), times x^8, mod x^8+x^2+x+1."""
        bits = list(bits)
        for i in range(8):
            bits[i] ^= 1
        register = bits + [0] * 8
        for i in range(len(bits)):
            if register[i]:
                for j, p in enumerate([1, 0, 0, 0, 0, 0, 1, 1, 1]):
                    register[i + j] ^= p
        return int("".join(str(v) for v in register[-8:]), 2)

    def test_against_long_division(self):
        rng = np.random.default_rng(1)
        for _ in range(50):
            words = [int(v) for v in rng.integers(0, 1 << 14, 8)]
            seq = int(rng.integers(0, 64))
            bits = [(w >> (13 - i)) & 1 for w in words for i in range(14)]
            bits += [(seq >> (5 - i)) & 1 for i in range(6)]
            self.assertEqual(len(bits), 118)
            self.assertEqual(crc8(words, seq), self.division(bits))

    def test_single_bit_errors_detected(self):
        words = [0x1234, 0x0FFF, 0, 0x3FFF, 7, 0x2000, 0x1555, 0x2AAA]
        reference = crc8(words, 9)
        for lane in range(8):
            for bit in range(14):
                bad = list(words)
                bad[lane] ^= 1 << bit
                self.assertNotEqual(crc8(bad, 9), reference)

    def test_check_word_layout(self):
        word = check_word([0] * 8, 0x25)
        self.assertEqual(word >> 8, 0x25)
        self.assertEqual(word & 0xFF, crc8([0] * 8, 0x25))
        self.assertLess(word, 1 << 14)


class Arithmetic(unittest.TestCase):

    def test_pedestal_and_quarter_counts(self):
        # x = 4 adc - P: adc 1000 at P = 1000.25 (4001) gives x = -1, A0 = 2^13 gives E = -1
        e, et, _, _ = filter_one([sample_word(0, 1000)] * 4, [8192, 0, 0, 0], [1024, 0, 0, 0], ped=4001)
        self.assertEqual(e[3, 0], -1)
        self.assertEqual(et[3, 0], -1)

    def test_rounding_half_up_then_floor(self):
        # E = (sum + 4096) >>> 13; A0 = 4096 is half an E LSB per quarter count of x
        for x, expected in ((1, 1), (2, 1), (3, 2), (-1, 0), (-2, -1), (-3, -1), (0, 0)):
            e, _, _, _ = filter_one([sample_word(0, 2000)] * 4, [4096, 0, 0, 0], [0] * 4, ped=8000 - x)
            self.assertEqual(e[3, 0], expected, msg="x=%d" % x)

    def test_et_rounding(self):
        # ET = (sum + 512) >>> 10; B0 = 512 is half an ET LSB per quarter count of x
        for x, expected in ((1, 1), (2, 1), (3, 2), (-1, 0), (-2, -1), (-3, -1), (0, 0)):
            _, et, _, _ = filter_one([sample_word(0, 2000)] * 4, [0] * 4, [512, 0, 0, 0], ped=8000 - x)
            self.assertEqual(et[3, 0], expected, msg="x=%d" % x)

    def test_taps_are_newest_first(self):
        samples = [sample_word(0, 1000 + v) for v in (1, 2, 3, 4)]
        e, et, _, _ = filter_one(samples, [8192, 2 * 8192, 3 * 8192, 4 * 8192], [1024, 0, 0, 0], ped=4000)
        # x = 4, 8, 12, 16 quarter counts, oldest first: E = 16 + 2*12 + 3*8 + 4*4
        self.assertEqual(e[3, 0], 16 + 24 + 24 + 16)
        self.assertEqual(et[3, 0], 16)

    def test_saturation(self):
        big = (1 << 17) - 1
        e, et, _, _ = filter_one([sample_word(3, 4095)] * 4, [big] * 4, [-(1 << 17)] * 4, ped=0)
        self.assertEqual(e[3, 0], 131071)
        # ET cannot reach the 24-bit limit: 4 x 131072 x 16380 >> 10 = 8386560
        self.assertEqual(et[3, 0], -8386560)
        e, _, _, _ = filter_one([sample_word(3, 4095)] * 4, [-(1 << 17)] * 4, [0] * 4, ped=0)
        self.assertEqual(e[3, 0], -131072)

    def test_gain_and_bank_follow_each_sample(self):
        coef = np.zeros((2, 1, GAINS, 2, TAPS), dtype=np.int64)
        for bank in range(2):
            for gain in range(GAINS):
                coef[bank, 0, gain, 0, :] = 8192 * (1 + gain + 10 * bank)
        samples = [sample_word(g, 1001) for g in (0, 1, 2, 3)]
        e, _, _, mixed = filter_one(samples, None, None, ped=4000, bank=[0, 1, 1, 1], coef=coef)
        # x = 4 each; newest (gain 3, bank 1) weighs 14, gain 2 bank 1: 13, gain 1 bank 1: 12, gain 0 bank 0: 1
        self.assertEqual(e[3, 0], 4 * (14 + 13 + 12 + 1))
        self.assertTrue(mixed[3])
        self.assertFalse(mixed[0])

    def test_bad_sample_is_zero_and_marks_windows(self):
        samples = [sample_word(0, 1100)] * 8
        ok = [True, True, True, True, False, True, True, True]
        e, _, bad, _ = filter_one(samples, [8192] * 4, [0] * 4, ped=4000, ok=ok)
        self.assertEqual(list(bad[:, 0]), [True, True, True, False, True, True, True, True])
        self.assertEqual(e[3, 0], 4 * 400)
        self.assertEqual(e[4, 0], 3 * 400)
        self.assertEqual(e[7, 0], 3 * 400)

    def test_history_cleared_before_first_sample(self):
        e, _, bad, mixed = filter_one([sample_word(0, 1001)] * 3, [8192] * 4, [0] * 4, ped=4000)
        self.assertEqual(list(e[:, 0]), [4, 8, 12])
        self.assertTrue(bad.all())
        self.assertFalse(mixed.any())


class Selection(unittest.TestCase):
    # default registers: T_high 400, T_neg -40, sh_high 1, sh_mid 3, sh_neg 3, S 2

    def chosen(self, e, et, **registers):
        regs = dict(t_high=400, t_neg=-40, sh_high=1, sh_mid=3, sh_neg=3)
        regs.update(registers)
        return bool(select(np.array([e]), np.array([et]), **regs)[0])

    def test_high_window_edges(self):
        for e in (400, 401, 131071):
            bound = 2 * e
            self.assertTrue(self.chosen(e, bound - 1))
            self.assertFalse(self.chosen(e, bound))
            self.assertFalse(self.chosen(e, bound + 1))
            self.assertTrue(self.chosen(e, -bound + 1))
            self.assertFalse(self.chosen(e, -bound))
            self.assertFalse(self.chosen(e, -bound - 1))
            self.assertTrue(self.chosen(e, 0))

    def test_mid_window_edges(self):
        for e in (1, 2, 398, 399):
            bound = 8 * e
            self.assertTrue(self.chosen(e, bound - 1))
            self.assertFalse(self.chosen(e, bound))
            self.assertFalse(self.chosen(e, bound + 1))
            self.assertTrue(self.chosen(e, -bound + 1))
            self.assertFalse(self.chosen(e, -bound))
            self.assertFalse(self.chosen(e, -bound - 1))
        # E = 399 uses the mid shift, E = 400 the high shift
        self.assertTrue(self.chosen(399, 3191))
        self.assertFalse(self.chosen(400, 3191))

    def test_zero_never_selects(self):
        for et in (-1, 0, 1):
            self.assertFalse(self.chosen(0, et))

    def test_neg_window_edges(self):
        for e in (-1, -2, -39, -40):
            bound = -8 * e
            self.assertTrue(self.chosen(e, bound - 1))
            self.assertFalse(self.chosen(e, bound))
            self.assertFalse(self.chosen(e, bound + 1))
            self.assertTrue(self.chosen(e, -bound + 1))
            self.assertFalse(self.chosen(e, -bound))
            self.assertFalse(self.chosen(e, -bound - 1))
        for et in (-1, 0, 1):
            self.assertFalse(self.chosen(-41, et))

    def test_threshold_at_or_below_zero(self):
        # T_high <= 0: E >= T_high falls in the high range first, so the neg window never sees it
        self.assertFalse(self.chosen(-5, 0, t_high=-10))
        self.assertTrue(self.chosen(-11, 0, t_high=-10))
        self.assertFalse(self.chosen(0, 0, t_high=0))
        self.assertTrue(self.chosen(5, 9, t_high=0))
        self.assertFalse(self.chosen(5, 10, t_high=0))

    def test_code(self):
        settings = Settings(coef=None, ped=None, maps=None)
        values = np.array([400, -40, -1, 0, 3964, 3967, 3968, 131071, -131072, 399, 1])
        ets = np.zeros_like(values)
        codes = code(values, ets, np.zeros(values.shape, dtype=bool), settings)
        # (E >>> 2) + 32, clamped to 1..1023, zero where not selected (E = 0, E = -131072 below T_neg)
        self.assertEqual(list(codes), [132, 22, 31, 0, 1023, 1023, 1023, 1023, 0, 131, 32])
        bad = np.ones(values.shape, dtype=bool)
        self.assertFalse(code(values, ets, bad, settings).any())

    def test_code_clamps_at_one(self):
        settings = Settings(coef=None, ped=None, maps=None, t_neg=-200)
        values = np.array([-124, -125, -128, -129, -200])
        codes = code(values, np.zeros_like(values), np.zeros(values.shape, dtype=bool), settings)
        self.assertEqual(list(codes), [1, 1, 1, 1, 1])
        settings = Settings(coef=None, ped=None, maps=None, t_neg=-200, code_shift=0)
        codes = code(np.array([-30, -31, -32]), np.zeros(3, dtype=np.int64), np.zeros(3, dtype=bool), settings)
        self.assertEqual(list(codes), [2, 1, 1])


def steady_link(n, seq0=(0, 0, 0, 0)):
    lanes = np.tile(np.array([sample_word(0, 1000 + s) for s in range(CELLS)]), (n, 1))
    return encode(lanes, list(seq0)), np.ones((n, 4), dtype=bool)


class GroupCheck(unittest.TestCase):

    def test_single_crc_error_rejects_one_crossing(self):
        link, running = steady_link(20)
        link[10, 1, 8] ^= 1
        _, ok, _ = receive(link, running)
        self.assertEqual([i for i in range(20) if not ok[i, 1]], [10])
        self.assertTrue(ok[:, [0, 2, 3]].all())

    def test_stopped_group_needs_five_matches_before_the_first_ok(self):
        link, running = steady_link(200, seq0=(3, 3, 3, 3))
        running[20:100, 2] = False
        link[20:100, 2] = 0
        _, ok, good = receive(link, running)
        self.assertFalse(ok[20:105, 2].any())
        self.assertTrue(ok[105:, 2].all())
        # stale entries match again 64 crossings later, four in a row, and are still refused
        self.assertEqual([i for i in range(20, 100) if good[i, 2]], [80, 81, 82, 83])

    def test_realign_run_refused(self):
        link, running = steady_link(400)
        # a stop of k crossings rejects k + 5
        running[20:270, 1] = False
        link[20:270, 1] = 0
        receive(link, running)
        running[20:271, 1] = False
        link[20:271, 1] = 0
        with self.assertRaises(ValueError):
            receive(link, running)

    def test_small_jump_never_passes_stale_words(self):
        # After a jump of d the entry at the expected index was written d crossings before with
        # the expected sequence, while the last written sequence runs d ahead.
        for d in (1, 2, 3):
            running = np.ones((300, 4), dtype=bool)
            lanes = (np.tile(np.arange(CELLS, dtype=np.int64), (300, 1)) + np.arange(300)[:, None] * 64) % 16384
            link = encode(lanes, [0, 0, 0, 0])
            link[20:] = encode(lanes, [0, d, 0, 0])[20:]
            with self.assertRaises(ValueError):
                receive(link, running)
            _, ok, _ = receive(link[:200], running[:200])
            self.assertTrue(ok[:20, 1].all())
            self.assertFalse(ok[20:, 1].any())

    def test_stale_entries_six_seven(self):
        link, running = steady_link(60, seq0=(0, 0, 0, (6 - 8) % 64))
        for i in range(10, 40):
            link[i, 3] = link[8 + i % 2, 3]
        _, ok, _ = receive(link, running)
        self.assertFalse(ok[10:45, 3].any())
        self.assertTrue(ok[45:, 3].all())


class Record(unittest.TestCase):

    def test_layout(self):
        sample = np.arange(CELLS) + 0x3000
        energy = -np.arange(CELLS)
        history = [np.array([True, True, True, True])] * 2 + [np.array([True, False, True, True]),
                                                              np.array([True, True, True, False])]
        word = record(sample, energy, history, bank=1, mixed=True)
        self.assertEqual((word >> 14 * 5) & 0x3FFF, 0x3005)
        self.assertEqual((word >> (448 + 18 * 7)) & 0x3FFFF, (-7) & 0x3FFFF)
        self.assertEqual((word >> 1024) & 1, 0)             # group 3 not ok now
        self.assertEqual((word >> 1025) & 0xF, 0b1000)      # group_invalid
        self.assertEqual((word >> 1029) & 1, 1)             # bank
        self.assertEqual((word >> 1030) & 1, 1)             # mixed_bank
        self.assertEqual((word >> 1031) & 0xF, 0b1010)      # group_window_bad
        self.assertLess(word, 1 << 1035)


class Histogram(unittest.TestCase):

    def test_rotating_subset(self):
        counts = np.zeros(4, dtype=int)
        for xnum in range(400):
            groups = histogram_groups(xnum, True)
            self.assertEqual(len(groups), 3)
            counts[groups] += 1
        self.assertEqual(list(counts), [300] * 4)
        self.assertEqual(histogram_groups(0, True), [0, 1, 2])
        self.assertEqual(histogram_groups(1, True), [0, 1, 3])
        self.assertEqual(histogram_groups(2, True, slots=2), [0, 1])
        self.assertEqual(histogram_groups(3, True, slots=2), [2, 3])

    def test_crossing_not_valid_enters_nothing(self):
        # A CRC error of group 1 at crossing 8 clears record_valid, so no supercell of any group
        # enters that crossing, while the window still counts it.
        n = 12
        lanes = np.tile(np.array([sample_word(1, 1000 + s) for s in range(CELLS)]), (n, 1))
        link = encode(lanes, [0, 0, 0, 0])
        link[8, 1, 8] ^= 1
        _, hv_ok, _ = receive(link, np.ones((n, 4), dtype=bool))
        valid = hv_ok.all(axis=1)
        self.assertEqual(list(np.nonzero(~valid)[0]), [8])
        xnum = np.arange(n) + 40
        bins, count = histogram_fill(lanes, xnum, valid, base=990, gain=1)
        self.assertEqual(count, n)
        entered = np.zeros(CELLS, dtype=int)
        for i in range(n):
            if i != 8:
                for q in histogram_groups(int(xnum[i]), True):
                    entered[8 * q:8 * q + 8] += 1
        np.testing.assert_array_equal(bins.sum(axis=1), entered)
        # crossing 48 alone would have entered groups 0, 1 and 2 (3 x 48 mod 4 = 0)
        self.assertEqual(histogram_groups(48, True), [0, 1, 2])
        bins_all, _ = histogram_fill(lanes, xnum, np.ones(n, dtype=bool), base=990, gain=1)
        self.assertEqual(int(bins_all.sum() - bins.sum()), 24)
        self.assertEqual(bins[0, 10], entered[0])
        self.assertEqual(bins[31, 41], entered[31])

    def test_gain_window_and_clamp(self):
        lanes = np.array([[sample_word(0, 5)] * 8 + [sample_word(0, 4095)] * 8 + [sample_word(2, 500)] * 16])
        bins, count = histogram_fill(lanes, [0], [True], base=100, gain=0)
        self.assertEqual(count, 1)
        self.assertEqual(list(bins[:8, 0]), [1] * 8)              # below the base: bin 0
        self.assertEqual(list(bins[8:16, 255]), [1] * 8)          # above: bin 255
        self.assertEqual(int(bins[16:].sum()), 0)                 # other gain, and group 3 skipped
        bins, count = histogram_fill(np.repeat(lanes, 5, axis=0), np.arange(5), [True] * 5, 100, 0, crossings=2)
        self.assertEqual(count, 2)


class WholePath(unittest.TestCase):

    def test_crc_error_zeroes_four_windows_and_flags_record(self):
        link, running = steady_link(16)
        link[8, 1, 8] ^= 1
        coef = np.zeros((2, CELLS, GAINS, 2, TAPS), dtype=np.int64)
        coef[:, :, :, 0, :] = 2048
        ped = np.full((2, CELLS, GAINS), 3600, dtype=np.int64)
        settings = Settings(coef=coef, ped=ped, maps=default_maps())
        result = run(link, running, settings)
        group1 = slice(8, 16)
        self.assertTrue(result.window_bad[8:12, group1].all())
        self.assertFalse(result.window_bad[12:, group1].any())
        self.assertFalse(result.code[8:12, group1].any())
        self.assertTrue(result.code[12:, group1].all())
        word = result.records[10]
        self.assertEqual((word >> 1025) & 0xF, 0)           # group 1 words at 10 were good
        self.assertEqual((word >> 1031) & 0xF, 0b0010)      # its window holds crossing 8
        self.assertEqual((word >> 1024) & 1, 1)


class ProcessingReset(unittest.TestCase):

    def settings(self, **registers):
        coef = np.zeros((2, CELLS, GAINS, 2, TAPS), dtype=np.int64)
        coef[0, :, :, 0, :] = 2048
        coef[1, :, :, 0, :] = 4096
        ped = np.full((2, CELLS, GAINS), 3600, dtype=np.int64)
        return Settings(coef=coef, ped=ped, maps=default_maps(), **registers)

    def test_bank_kept_and_nineteen_windows_bad(self):
        link, running = steady_link(80)
        reference = run(link, running, self.settings(swap_at=[10]))
        result = run(link, running, self.settings(swap_at=[10], proc_reset_at=[40]))
        self.assertTrue(result.window_bad[40:59].all())
        self.assertFalse(result.window_bad[59:].any())
        self.assertFalse(result.code[40:59].any())
        np.testing.assert_array_equal(result.code[59:], reference.code[59:])
        np.testing.assert_array_equal(result.energy[59:], reference.energy[59:])
        self.assertTrue((result.bank[56:] == 1).all())       # bank 1 kept, not bank 0
        self.assertTrue((result.bank[40:56] == 0).all())     # reads 0 until restored
        self.assertFalse(result.mixed[40:].any())
        np.testing.assert_array_equal(result.code[:40], reference.code[:40])

    def test_records_of_the_cleared_crossings(self):
        link, running = steady_link(80)
        result = run(link, running, self.settings(swap_at=[10], proc_reset_at=[40]))
        check = 0x1F << 1024
        for i in range(40, 59):
            word = result.records[i]
            self.assertEqual((word >> 1031) & 0xF, 0xF, "window %d" % i)
            self.assertEqual(word & (1 << 1029), 0 if i < 56 else 1 << 1029)
            # record_valid and group_invalid keep the group check, open while it re-arms
            self.assertEqual((word >> 1024) & 1, int(result.hv_ok[i].all()))
            self.assertEqual(result.masks[i] & check, 0 if i < 56 else check)
        self.assertEqual([i for i in range(40, 56) if result.hv_ok[i].all()], list(range(45, 56)))
        for i in range(40, 56):
            energies = [(result.records[i] >> (448 + 18 * s)) & 0x3FFFF for s in range(CELLS)]
            self.assertEqual(energies, [0] * CELLS)
            self.assertEqual(result.masks[i] >> 448 & ((1 << 576) - 1), (1 << 576) - 1)
        self.assertTrue(result.cleared[40:56].all())
        self.assertFalse(result.cleared[56:].any() or result.cleared[:40].any())
        self.assertEqual((result.records[59] >> 1031) & 0xF, 0)

    def test_history_cleared_at_the_reset(self):
        link, running = steady_link(80)
        result = run(link, running, self.settings(swap_at=[38], proc_reset_at=[40]))
        self.assertFalse(result.mixed[40:].any())             # samples 37 and 38 no longer count
        self.assertTrue(result.mixed[38:40].all())

    def test_swap_inside_restore_span_is_an_error(self):
        link, running = steady_link(80)
        with self.assertRaises(ValueError):
            run(link, running, self.settings(swap_at=[50], proc_reset_at=[40]))

    def test_map_returns_to_map_zero(self):
        link, running = steady_link(80)
        result = run(link, running, self.settings(switch_at=[20], proc_reset_at=[40]))
        self.assertTrue((result.map_sel[20:40] == 1).all())
        self.assertTrue((result.map_sel[40:] == 0).all())


if __name__ == "__main__":
    unittest.main()
