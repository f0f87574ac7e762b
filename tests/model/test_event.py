import os
import sys
import unittest

os.environ.setdefault("OMP_NUM_THREADS", "2")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "model"))

from scpmodel import CELLS, GAINS, TAPS, RECORD_BITS          # noqa: E402
from scpmodel import event                                     # noqa: E402
from scpmodel.datapath import Settings, default_maps, record, record_mask, run  # noqa: E402
from scpmodel.link import encode, sample_word                   # noqa: E402

ALL_OK = [np.ones(4, dtype=bool)] * 4


def make_record(valid=True, invalid=0, window_bad=0, bank=0, mixed=False):
    sample = 0x1000 + np.arange(CELLS)
    energy = np.arange(CELLS) - 7
    history = [np.ones(4, dtype=bool)] * 3 + [np.array([not invalid >> q & 1 for q in range(4)])]
    word = record(sample, energy, history, bank, mixed, armed=valid)
    # window_bad and record_valid set directly, so each bit can be placed alone
    word &= ~(0xF << 1031) & ~(1 << 1024)
    return word | window_bad << 1031 | int(valid and not invalid) << 1024


class StatusWord(unittest.TestCase):

    def test_empty_events(self):
        # {E, reason, length 4, empty, flagged}, every other bit clear, in both clocks' empty events
        for reason, value in ((4, 0xE404C000), (5, 0xE504C000), (6, 0xE604C000)):
            words = event.empty_event(77, reason)
            self.assertEqual(words, [value, 77, 0, 0], msg="reason %d" % reason)
        with self.assertRaises(ValueError):
            event.empty_event(1, 0)

    def test_valid_record(self):
        words = event.built_event(5, 1300, 1200, make_record(window_bad=0b0010, bank=1, mixed=True))
        # format E, reason 0, length 36, record_valid, window_bad 0010, bank, mixed_bank
        self.assertEqual(words[0], 0xE0242000 | 0b0010 << 4 | 1 << 3 | 1 << 2)
        self.assertEqual(words[1:4], [5, 1300, 100])

    def test_rule_violated(self):
        words = event.built_event(5, 1300, 1200, make_record(), violated=True)
        self.assertEqual(words[0], 0xE0242000 | 1 << 14 | 1 << 12)

    def test_record_not_valid_keeps_data_and_flags(self):
        rec = make_record(invalid=0b1000, window_bad=0b1000)
        words = event.built_event(0, 2000, 1200, rec)
        self.assertEqual(words[0], 0xE1244000 | 0b1000 << 8 | 0b1000 << 4)
        self.assertEqual(words[4:], event.data_words(rec))

    def test_untrusted_record_is_zero(self):
        rec = make_record(window_bad=0b1111, bank=1, mixed=True)
        for age, reason in ((event.AGE_NOT_WRITTEN, 2), (event.AGE_OVERWRITTEN, 3)):
            words = event.built_event(9, 5, 1200, rec, age=age)
            self.assertEqual(words[0], 0xE0244000 | reason << 24)
            self.assertEqual(words[3], (5 - 1200) & 0xFFFFFFFF)
            self.assertEqual(words[4:], [0] * 32)

    def test_decode_matches_interface_table(self):
        status = event.decode_status(event.built_event(0, 0, 0, make_record(bank=1), violated=True)[0])
        self.assertEqual(status, {"format": 0xE, "reason": 0, "length": 36, "empty": 0, "flagged": 1,
                                  "record_valid": 1, "violated": 1, "group_invalid": 0,
                                  "group_window_bad": 0, "bank": 1, "mixed_bank": 0, "reserved": 0})


class DataWords(unittest.TestCase):

    def test_energy_above_sample(self):
        words = event.data_words(make_record())
        self.assertEqual(len(words), 32)
        self.assertEqual(words[0], ((-7) & 0x3FFFF) << 14 | 0x1000)
        self.assertEqual(words[31], 24 << 14 | 0x101F)

    def test_size(self):
        words = event.built_event(0, 0, 0, make_record())
        self.assertEqual(len(words), 36)
        self.assertEqual(len(event.to_bytes(words)), 144)
        self.assertEqual(event.to_bytes([0x0A0B0C0D]), bytes([10, 11, 12, 13]))

    def test_pack_words_layout(self):
        self.assertEqual(event.pack_words([1, 2, 0xFFFFFFFF]), 1 | 2 << 32 | 0xFFFFFFFF << 64)

    def test_mask_follows_record_mask(self):
        cell_ok = np.ones(CELLS, dtype=bool)
        cell_ok[8:16] = False
        mask = event.event_mask(record_mask(cell_ok))
        self.assertEqual(mask[1:4], [0, 0, 0])
        self.assertEqual(mask[0], 0xFFFFEFFF)                 # every status bit but the rule bit
        self.assertEqual(mask[4 + 8], 0xFFFFC000)             # sample of a group that is not ok open
        self.assertEqual(mask[4 + 7], 0xFFFFFFFF)
        self.assertEqual(event.event_mask(0), [0] * 36)
        self.assertEqual(event.event_mask((1 << RECORD_BITS) - 1)[4:], [0xFFFFFFFF] * 32)


class Age(unittest.TestCase):

    def test_limits(self):
        cases = [
            (100, 0, 100, event.AGE_NOT_WRITTEN),       # nothing written since the reset
            (100, 1, 100, event.AGE_CURRENT),
            (100, 1, 99, event.AGE_NOT_WRITTEN),        # before the run
            (5000, 2048, 5000 - 2027, event.AGE_CURRENT),
            (5000, 2048, 5000 - 2028, event.AGE_OVERWRITTEN),
            (5000, 2028, 5000 - 2028, event.AGE_OVERWRITTEN),
            (5000, 2027, 5000 - 2028, event.AGE_NOT_WRITTEN),
            (5000, 2048, 5001, event.AGE_NOT_WRITTEN),  # not yet written
            (3, 2048, 0xFFFFFFFF, event.AGE_CURRENT),   # across the wrap of xnum
        ]
        for last, run_length, accepted, age in cases:
            self.assertEqual(event.record_age(last, run_length, accepted), age,
                             msg="last %d run %d accepted %d" % (last, run_length, accepted))


class Readout(unittest.TestCase):

    def settings(self):
        coef = np.zeros((2, CELLS, GAINS, 2, TAPS), dtype=np.int64)
        coef[:, :, :, 0, :] = 2048
        ped = np.full((2, CELLS, GAINS), 3600, dtype=np.int64)
        return Settings(coef=coef, ped=ped, maps=default_maps())

    def test_events_of_a_run(self):
        n = 40
        lanes = np.tile(np.array([sample_word(0, 1000 + s) for s in range(CELLS)]), (n, 1))
        link = encode(lanes, [0, 0, 0, 0])
        link[20, 1, 8] ^= 1
        result = run(link, np.ones((n, 4), dtype=bool), self.settings())
        xnum0 = 7000
        latency = 10
        accepts = [xnum0 + latency + 22, xnum0 + latency + 25, xnum0 + latency + 30, xnum0 + latency + 2]
        events = event.readout(result.records, xnum0, accepts, latency, first_number=50, run_start=5)
        self.assertEqual([e[1] for e in events], [50, 51, 52, 53])
        status = [event.decode_status(e[0]) for e in events]
        # crossing 22 holds crossing 20 of group 1 in its window, 25 does not
        self.assertEqual((status[0]["reason"], status[0]["group_window_bad"]), (0, 0b0010))
        self.assertEqual((status[1]["reason"], status[1]["violated"], status[1]["flagged"]), (0, 1, 1))
        self.assertEqual(events[1][4:], event.data_words(result.records[25]))
        self.assertEqual(status[2]["violated"], 0)
        # crossing 2 is before the run that starts at 5
        self.assertEqual(status[3]["reason"], 2)
        self.assertEqual(events[3][4:], [0] * 32)


class Frames(unittest.TestCase):

    def events(self, count):
        return [event.built_event(k, 1200 + 4 * k, 1200, make_record()) for k in range(count)]

    def test_nine_events_per_frame(self):
        # (1,472 - 8) / 4 = 366 words hold 9 events of 37 words (length word included), not 10
        events = self.events(20)
        frames = event.pack_frames(events, first_sequence=3)
        self.assertEqual([len(f) for f in frames], [8 + 9 * 148, 8 + 9 * 148, 8 + 2 * 148])
        self.assertEqual(frames[0][:8], bytes([1, 0, 0, 9, 0, 0, 0, 3]))
        unpacked = [event.unpack_frame(f) for f in frames]
        self.assertEqual([s for s, _ in unpacked], [3, 4, 5])
        self.assertEqual([w for _, items in unpacked for w, _ in items], events)
        self.assertFalse(any(t for _, items in unpacked for _, t in items))

    def test_empty_and_built_mixed(self):
        events = [event.empty_event(0, 4)] + self.events(9)
        frames = event.pack_frames(events)
        # 5 + 9 x 37 = 338 words fit, and a tenth built event would not (375 > 366)
        self.assertEqual(len(frames), 1)
        frames = event.pack_frames(events + self.events(1))
        self.assertEqual([len(event.unpack_frame(f)[1]) for f in frames], [10, 1])

    def test_truncated_event(self):
        # 64 bytes give 14 words: a length word and 13 of the 36 words
        frames = event.pack_frames(self.events(2) + [event.empty_event(2, 5)] * 3, max_payload=64)
        unpacked = [event.unpack_frame(f)[1] for f in frames]
        self.assertEqual([[(len(w), t) for w, t in items] for items in unpacked],
                         [[(13, True)], [(13, True)], [(4, False), (4, False)], [(4, False)]])

    def test_malformed_frames_raise(self):
        good = event.pack_frames(self.events(2))[0]
        for bad in (good[:-4], good + bytes(4), bytes([2]) + good[1:], good[:10]):
            with self.assertRaises(ValueError):
                event.unpack_frame(bad)


if __name__ == "__main__":
    unittest.main()
