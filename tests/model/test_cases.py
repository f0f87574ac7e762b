import filecmp
import os
import re
import sys
import tempfile
import unittest

os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

ROOT = os.path.join(os.path.dirname(__file__), "..", "..")
sys.path.insert(0, os.path.join(ROOT, "model"))

from scpmodel.cases import BUILDERS      # noqa: E402
from scpmodel.gen import write_case      # noqa: E402

CASES = os.path.join(ROOT, "tests", "cases")


def read_hex(path):
    with open(path) as source:
        return [int(line, 16) for line in source if line.strip() and not line.startswith("//")]


class Committed(unittest.TestCase):
    """The committed vectors are exactly what the generator writes today."""

    def test_every_case_regenerates(self):
        with tempfile.TemporaryDirectory() as scratch:
            for name, builder in sorted(BUILDERS.items()):
                write_case(builder(), os.path.join(scratch, name))
                committed = os.path.join(CASES, name)
                self.assertTrue(os.path.isdir(committed), "missing case folder %s" % name)
                files = sorted(os.listdir(os.path.join(scratch, name)))
                self.assertEqual(files, sorted(os.listdir(committed)), name)
                _, mismatch, errors = filecmp.cmpfiles(os.path.join(scratch, name), committed, files,
                                                       shallow=False)
                self.assertEqual(mismatch + errors, [], name)


class Consumers(unittest.TestCase):
    """Every case feeds a top-level scenario of the CI list."""

    def test_every_case_runs_in_ci(self):
        tb_make = open(os.path.join(ROOT, "flow", "tb.mk")).read()
        listed = re.search(r"^TB_CI_SCENARIOS \?=((?:.*\\\n)*.*)$", tb_make, re.M)
        self.assertIsNotNone(listed, "no TB_CI_SCENARIOS in flow/tb.mk")
        scenarios = set(listed.group(1).replace("\\", " ").split())
        testbench = open(os.path.join(ROOT, "tb", "tb_top.sv")).read()
        used = set()
        for names, case in re.findall(r'^\s*((?:"\w+",?\s*)+):\s*(?:begin\s*)?scenario_case = "(\w+)"', testbench, re.M):
            if scenarios & set(re.findall(r'"(\w+)"', names)):
                used.add(case)
        used.update(re.findall(r'start_event_case\("(\w+)"', testbench))
        self.assertEqual(sorted(set(BUILDERS) - used), [], "cases that no CI scenario runs")


class Coverage(unittest.TestCase):
    """Each case holds the situations it is named after."""

    def expected(self, name, file, per_crossing=32):
        values = np.array(read_hex(os.path.join(CASES, name, file)), dtype=object)
        return values.reshape(-1, per_crossing) if per_crossing > 1 else values

    def test_crc_error_case(self):
        codes = self.expected("crc_error", "exp_code.hex")
        ok = self.expected("crc_error", "exp_ok.hex", 1)
        records = self.expected("crc_error", "exp_record.hex", 1)
        self.assertEqual([i for i in range(len(ok)) if not ok[i] & 2], [100])
        self.assertFalse(codes[100:104, 8:16].any())
        self.assertEqual((records[102] >> 1025) & 0xF, 0)
        self.assertEqual((records[102] >> 1031) & 0xF, 0b0010)

    def test_stale_entries_rejected(self):
        ok = self.expected("stale_entries", "exp_ok.hex", 1)
        self.assertFalse(any(ok[i] & 8 for i in range(80, 185)))
        self.assertTrue(all(ok[i] & 8 for i in range(185, len(ok))))

    def test_restart_table(self):
        # Every row holds the first 25 records after a reset there: windows 0 to 18 flagged in every
        # group, E zero while the bank is restored, and from window 19 the steady record of the row.
        name = "proc_restart"
        records = self.expected(name, "exp_restart_record.hex", 1)
        masks = self.expected(name, "exp_restart_record_mask.hex", 1)
        steady = self.expected(name, "exp_record.hex", 1)
        rows, crossings = len(steady), 25
        self.assertEqual(len(records), rows * crossings)
        self.assertEqual(len(masks), rows * crossings)
        nonzero = 0
        for r in range(rows):
            for k in range(crossings):
                word, mask = records[crossings * r + k], masks[crossings * r + k]
                energies = [(word >> (448 + 18 * s)) & 0x3FFFF for s in range(32)]
                self.assertEqual((word >> 1031) & 0xF, 0xF if k < 19 else 0, "row %d crossing %d" % (r, k))
                self.assertEqual((mask >> 1024) & 0x1F, 0 if k < 16 else 0x1F)
                self.assertEqual((word >> 1024) & 1, int(k >= 5))
                if k < 16:
                    self.assertEqual(energies, [0] * 32)
                else:
                    nonzero += sum(1 for e in energies if e)
                if k >= 19 and (r + k) % rows >= 3:
                    self.assertEqual(word, steady[(r + k) % rows])
        self.assertGreater(nonzero, 0.9 * rows * 9 * 32)

    def test_stopped_group_returns_after_five_matches(self):
        ok = self.expected("stopped_group", "exp_ok.hex", 1)
        self.assertEqual([i for i in range(len(ok)) if not ok[i] & 8], list(range(60, 145)))

    def test_gain_transitions_cover_every_pair_and_tap(self):
        # Every ordered gain pair must change between taps k + 1 and k (k = 0 newest) in a good
        # window whose x is non-zero on both changed taps and whose E moves if either of them took
        # the coefficient of the other gain, so a wrong gain choice there cannot go unseen.
        name = "gain_transitions"
        lanes = [read_hex(os.path.join(CASES, name, "link_q%d.hex" % q)) for q in range(4)]
        n = len(lanes[0]) // 9
        words = np.array([[lanes[s // 8][9 * i + s % 8] for s in range(32)] for i in range(n)], dtype=np.int64)
        gain, adc = words >> 12, words & 0xFFF
        ped = np.array(read_hex(os.path.join(CASES, name, "ped_bank0.hex")), dtype=np.int64).reshape(32, 4)
        coef = np.array([v - (1 << 18) if v >> 17 else v for v in read_hex(os.path.join(CASES, name, "coef_bank0.hex"))],
                        dtype=np.int64).reshape(32, 4, 2, 4)
        x = 4 * adc - ped[np.arange(32)[None, :], gain]
        status = self.expected(name, "exp_status.hex", 1)
        self.assertFalse(any(v & 1 for v in status), "the case uses bank 0 only")
        bad = self.expected(name, "exp_bad.hex", 1)
        energy = self.expected(name, "exp_e.hex")

        def e_of(s, taps):
            total = sum(int(coef[s, g, 0, k]) * int(v) for k, (g, v) in enumerate(taps))
            return min(max((total + 4096) >> 13, -(1 << 17)), (1 << 17) - 1)

        seen = set()
        for s in range(32):
            for i in range(3, n):
                if bad[i] >> s & 1:
                    continue
                taps = [(int(gain[i - k, s]), int(x[i - k, s])) for k in range(4)]
                self.assertEqual(e_of(s, taps) & 0x3FFFF, energy[i, s], "E of window %d supercell %d" % (i, s))
                for k in range(3):
                    new_gain, old_gain = taps[k][0], taps[k + 1][0]
                    if new_gain == old_gain:
                        continue
                    swapped_new = list(taps)
                    swapped_new[k] = (old_gain, taps[k][1])
                    swapped_old = list(taps)
                    swapped_old[k + 1] = (new_gain, taps[k + 1][1])
                    if taps[k][1] and taps[k + 1][1] and e_of(s, swapped_new) != e_of(s, taps) \
                            and e_of(s, swapped_old) != e_of(s, taps):
                        seen.add((old_gain, new_gain, k))
        pairs = {(a, b, k) for a in range(4) for b in range(4) if a != b for k in range(3)}
        self.assertEqual(pairs - seen, set(), "pairs only in windows blind to the gain choice")

    def test_events_follow_records(self):
        events = self.expected("crc_error", "exp_event.hex", 1)
        masks = self.expected("crc_error", "exp_event_mask.hex", 1)
        records = self.expected("crc_error", "exp_record.hex", 1)
        word = lambda value, w: (value >> (32 * w)) & 0xFFFFFFFF      # noqa: E731
        self.assertEqual(word(events[102], 0), 0xE0242000 | 0b0010 << 4)
        self.assertEqual(word(events[100], 0), 0xE1244000 | 0b0010 << 8 | 0b0010 << 4)
        self.assertEqual([word(masks[102], w) for w in range(4)], [0xFFFFEFFF, 0, 0, 0])
        for s in range(32):
            e, sample = (records[102] >> (448 + 18 * s)) & 0x3FFFF, (records[102] >> (14 * s)) & 0x3FFF
            self.assertEqual(word(events[102], 4 + s), e << 14 | sample)
        # the samples of group 1 at crossing 100 are not compared
        self.assertEqual(word(masks[100], 4 + 8), 0xFFFFC000)

    def test_saturation_case_saturates_both_ways(self):
        energy = self.expected("saturation", "exp_e.hex")
        self.assertTrue((energy == 0x1FFFF).any())
        self.assertTrue((energy == 0x20000).any())
        codes = self.expected("saturation", "exp_code.hex")
        self.assertTrue((codes == 1023).any())

    def test_negative_energies_selected(self):
        codes = self.expected("negative_energy", "exp_code.hex")
        self.assertTrue(((codes > 0) & (codes < 32)).any())

    def test_bank_swap_and_map_switch_flags(self):
        status = self.expected("bank_swap", "exp_status.hex", 1)
        self.assertEqual([i for i in range(len(status)) if status[i] & 2], [100, 101, 102])
        self.assertTrue(all(status[i] & 1 for i in range(100, len(status))))
        status = self.expected("map_switch", "exp_status.hex", 1)
        self.assertEqual(min(i for i in range(len(status)) if status[i] & 4), 120)


if __name__ == "__main__":
    unittest.main()
