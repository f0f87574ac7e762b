from dataclasses import dataclass, field

import numpy as np

from . import CELLS, GROUPS, LANES, TAPS, RECORD_BITS
from .link import crc8, split_check, SEQ_MOD

E_MIN, E_MAX = -(1 << 17), (1 << 17) - 1
ET_MIN, ET_MAX = -(1 << 23), (1 << 23) - 1
E_SHIFT, ET_SHIFT = 13, 10
CODE_OFFSET = 32
RUN_TO_ACCEPT = 5
REALIGN_RUN = 256
HANDOVER_DEPTH = 4
RESTORE_CROSSINGS = 16


@dataclass
class Settings:
    coef: np.ndarray                # [bank, cell, gain, half, tap], half 0 = A, 1 = B
    ped: np.ndarray                 # [bank, cell, gain], 12.2 unsigned
    maps: np.ndarray                # [sel, cell] -> lane 0..31
    t_high: int = 400
    t_neg: int = -40
    sh_high: int = 1
    sh_mid: int = 3
    sh_neg: int = 3
    code_shift: int = 2
    swap_at: list = field(default_factory=list)      # crossing indexes of bank swaps
    switch_at: list = field(default_factory=list)    # crossing indexes of map switches
    proc_reset_at: list = field(default_factory=list)  # first crossing after a processing reset


def default_maps():
    return np.tile(np.arange(CELLS, dtype=np.int64), (2, 1))


# PER-CROSSING GROUP CHECK

class GroupCheck:
    """Handover buffer reader and validity of one group, armed and accepted at index 0."""

    def __init__(self):
        self.entries = [None] * HANDOVER_DEPTH
        self.expected = None
        self.last_seq = None
        self.run = RUN_TO_ACCEPT
        self.rejected_run = 0

    def write(self, words):
        seq, _ = split_check(words[8])
        self.entries[seq % HANDOVER_DEPTH] = [int(w) for w in words]
        self.last_seq = seq
        if self.expected is None:
            self.expected = seq

    def read(self):
        """Returns (words, good, ok) for the current crossing and advances the expected sequence."""
        entry = self.entries[self.expected % HANDOVER_DEPTH] if self.expected is not None else None
        if entry is None:
            words, seq_ok, crc_ok = [0] * 9, False, False
        else:
            words = entry
            seq, crc = split_check(words[8])
            seq_ok = seq == self.expected
            crc_ok = crc8(words[:8], seq) == crc

        # A crossing is ok only after RUN_TO_ACCEPT crossings in a row before it whose entry and
        # last written sequence both matched, so the four entries were written in them and a stale
        # one never passes, even after a jump of 1 to 3. A CRC failure rejects only its own crossing.
        fresh = self.last_seq is not None and self.last_seq == self.expected
        ok = seq_ok and crc_ok and self.run == RUN_TO_ACCEPT
        self.run = min(self.run + 1, RUN_TO_ACCEPT) if seq_ok and fresh else 0

        # The group check realigns a group after REALIGN_RUN rejected crossings in a row. The time
        # the alignment then takes is not modelled, so such a link is refused.
        self.rejected_run = 0 if ok else self.rejected_run + 1
        if self.rejected_run >= REALIGN_RUN:
            raise ValueError(f"a group rejected for {REALIGN_RUN} crossings in a row is realigned, "
                             "which the model does not time")
        if self.expected is not None:
            self.expected = (self.expected + 1) % SEQ_MOD
        return words, seq_ok and crc_ok, ok


def receive(link, running, proc_reset_at=()):
    """link[n, 4, 9] words as sent, running[n, 4]. Returns hv_lane[n, 32], hv_ok[n, 4], good[n, 4].

    A processing reset before crossing i disarms every group; it arms again at i with the
    sequence after the last one written and needs a new run of matches.
    """
    n = link.shape[0]
    hv_lane = np.zeros((n, CELLS), dtype=np.int64)
    hv_ok = np.zeros((n, GROUPS), dtype=bool)
    good = np.zeros((n, GROUPS), dtype=bool)
    checks = [GroupCheck() for _ in range(GROUPS)]
    for i in range(n):
        if i in proc_reset_at:
            for check in checks:
                check.run = 0
        for q in range(GROUPS):
            if running[i, q]:
                checks[q].write(link[i, q])
            words, good[i, q], hv_ok[i, q] = checks[q].read()
            hv_lane[i, LANES * q:LANES * q + LANES] = words[:8]
    return hv_lane, hv_ok, good


# CROSSBAR AND BANKS

def switch_state(n, at, restart_at=()):
    """Toggles at each index of at; with restart_at the state returns to 0 there (map after a reset)."""
    state = np.zeros(n, dtype=np.int64)
    for index in at:
        state[index:] ^= 1
    for index in sorted(restart_at):
        if state[index]:
            state[index:] ^= 1
    return state


def proc_resets(n, settings):
    """Epoch per crossing and the crossings cleared while the bank is restored after each reset.

    A processing reset keeps the bank in use and restores it 16 crossing periods after the reset
    ends. The samples of those 16 crossings are cleared as if their group had failed its check, so
    the first 19 windows after the reset are bad. No swap can take effect inside that span, because
    the registers refuse every access until the bank is back, and a swap pending at the reset is
    cancelled, so settings.swap_at lists only swaps requested after the last reset before them.
    """
    epoch = np.zeros(n, dtype=np.int64)
    cleared = np.zeros(n, dtype=bool)
    for index in sorted(settings.proc_reset_at):
        if not 0 < index < n:
            raise ValueError(f"processing reset at {index} outside 1..{n - 1}")
        epoch[index:] += 1
        cleared[index:index + RESTORE_CROSSINGS] = True
        for swap in settings.swap_at:
            if index <= swap < index + RESTORE_CROSSINGS:
                raise ValueError(f"bank swap at {swap} inside the restore span after the reset at {index}")
    return epoch, cleared


def crossbar(hv_lane, hv_ok, maps, map_sel):
    lane = maps[map_sel]                       # [n, cell]
    rows = np.arange(hv_lane.shape[0])[:, None]
    return hv_lane[rows, lane], hv_ok[rows, lane // LANES]


# FILTER

def filter_array(sample, ok, bank, coef, ped, epoch=None):
    """sample[n, S] 14-bit words, ok[n, S], bank[n]; coef[2, S, 4, 2, 4], ped[2, S, 4].

    Returns E[n, S], ET[n, S], window_bad[n, S], mixed_bank[n]. Samples before index 0 are
    taken as bad, as after a reset of the processing domain. epoch[n] counts the processing
    resets before each crossing; a sample of an earlier epoch is bad and takes no part in
    mixed_bank, because the reset cleared the history.
    """
    n, cells = sample.shape
    if epoch is None:
        epoch = np.zeros(n, dtype=np.int64)
    gain = (sample >> 12) & 3
    adc = sample & 0xFFF
    cell = np.arange(cells)[None, :]
    b = bank[:, None]
    x = np.where(ok, 4 * adc - ped[b, cell, gain], 0).astype(np.int64)
    acc_e = np.zeros((n, cells), dtype=np.int64)
    acc_et = np.zeros((n, cells), dtype=np.int64)
    bad = np.zeros((n, cells), dtype=bool)
    mixed = np.zeros(n, dtype=bool)
    for k in range(TAPS):
        xk = np.zeros((n, cells), dtype=np.int64)
        gk = np.zeros((n, cells), dtype=np.int64)
        bk = np.zeros((n, 1), dtype=np.int64)
        okk = np.zeros((n, cells), dtype=bool)
        xk[k:], gk[k:], bk[k:], okk[k:] = x[:n - k], gain[:n - k], b[:n - k], ok[:n - k]
        same = np.zeros(n, dtype=bool)
        same[k:] = epoch[k:] == epoch[:n - k]
        xk[~same] = 0
        okk[~same] = False
        acc_e += coef[bk, cell, gk, 0, k] * xk
        acc_et += coef[bk, cell, gk, 1, k] * xk
        bad |= ~okk
        if k:
            mixed[k:] |= (bank[k:] != bank[:n - k]) & same[k:]
    energy = np.clip((acc_e + (1 << (E_SHIFT - 1))) >> E_SHIFT, E_MIN, E_MAX)
    energy_time = np.clip((acc_et + (1 << (ET_SHIFT - 1))) >> ET_SHIFT, ET_MIN, ET_MAX)
    return energy, energy_time, bad, mixed


# SELECTION AND CODE

def select(energy, energy_time, t_high, t_neg, sh_high, sh_mid, sh_neg):
    """The first energy range that holds E picks the window; ET is then checked against it alone."""
    e = np.asarray(energy, dtype=np.int64)
    et = np.asarray(energy_time, dtype=np.int64)
    in_high = e >= t_high
    in_mid = ~in_high & (e >= 0)
    in_neg = ~in_high & (e >= t_neg) & (e < 0)
    high = in_high & (-(e << sh_high) < et) & (et < (e << sh_high))
    mid = in_mid & (-(e << sh_mid) < et) & (et < (e << sh_mid))
    neg = in_neg & ((e << sh_neg) < et) & (et < -(e << sh_neg))
    return high | mid | neg


def code(energy, energy_time, window_bad, settings):
    chosen = select(energy, energy_time, settings.t_high, settings.t_neg,
                    settings.sh_high, settings.sh_mid, settings.sh_neg)
    value = np.clip((np.asarray(energy, dtype=np.int64) >> settings.code_shift) + CODE_OFFSET, 1, 1023)
    return np.where(chosen & ~np.asarray(window_bad), value, 0)


# LATENCY-BUFFER RECORD

def record(sample, energy, history, bank, mixed, armed=True, group_ok=None):
    """One crossing's 1,035-bit record as an integer; history[4, 4] is hv_ok of crossings n-3..n.

    group_ok is the crossing's own group check where it differs from the newest history row, which
    is the case for a crossing cleared while the bank is restored. record_valid and group_invalid
    follow the group check, and the window flags the history.
    """
    word = 0
    for s in range(CELLS):
        word |= (int(sample[s]) & 0x3FFF) << (14 * s)
        word |= (int(energy[s]) & 0x3FFFF) << (448 + 18 * s)
    ok = [bool(v) for v in (history[-1] if group_ok is None else group_ok)]
    word |= int(armed and all(ok)) << 1024
    for q in range(GROUPS):
        word |= int(not ok[q]) << (1025 + q)
        word |= int(not all(bool(row[q]) for row in history)) << (1031 + q)
    word |= int(bank) << 1029
    word |= int(mixed) << 1030
    return word


GROUP_CHECK_BITS = 0x1F << 1024                # record_valid and group_invalid


def record_mask(cell_ok):
    """Bits the testbench compares: the sample field of a cell is open while its group is not ok."""
    mask = (1 << RECORD_BITS) - 1
    for s in range(CELLS):
        if not cell_ok[s]:
            mask &= ~(0x3FFF << (14 * s))
    return mask


# HISTOGRAM FILL RULE

HIST_BINS = 256
HIST_COUNT_MAX = (1 << 18) - 1


def histogram_groups(xnum, record_valid, slots=3):
    """Supercell groups (cells 8q..8q+7) whose samples enter the pedestal histograms at crossing xnum.

    A crossing whose record_valid is 0 enters nothing, although only one group may have failed,
    because the fill reads the whole crossing from the record.
    """
    if not record_valid:
        return []
    return [q for q in range(GROUPS) if (q - slots * xnum) % GROUPS < slots]


def histogram_fill(sample, xnum, record_valid, base, gain, crossings=0, slots=3):
    """Bins [cell, bin] of a fill that starts at the first crossing given.

    The window holds the given number of crossings (0: all), valid or not, and returns the
    bins with the number of crossings in the window.
    """
    bins = np.zeros((CELLS, HIST_BINS), dtype=np.int64)
    count = len(xnum) if crossings == 0 else min(crossings, len(xnum))
    for i in range(count):
        for q in histogram_groups(int(xnum[i]), bool(record_valid[i]), slots):
            for s in range(LANES * q, LANES * q + LANES):
                word = int(sample[i, s])
                if (word >> 12) & 3 != gain:
                    continue
                b = min(max((word & 0xFFF) - base, 0), HIST_BINS - 1)
                bins[s, b] = min(bins[s, b] + 1, HIST_COUNT_MAX)
    return bins, count


# WHOLE PATH

@dataclass
class Result:
    hv_lane: np.ndarray
    hv_ok: np.ndarray
    cleared: np.ndarray
    map_sel: np.ndarray
    bank: np.ndarray
    sample: np.ndarray
    cell_ok: np.ndarray
    energy: np.ndarray
    energy_time: np.ndarray
    window_bad: np.ndarray
    mixed: np.ndarray
    code: np.ndarray
    records: list
    masks: list


def run(link, running, settings):
    n = link.shape[0]
    epoch, cleared = proc_resets(n, settings)
    hv_lane, hv_ok, _ = receive(link, running, settings.proc_reset_at)
    window_ok = hv_ok & ~cleared[:, None]
    map_sel = switch_state(n, settings.switch_at, settings.proc_reset_at)
    bank = switch_state(n, settings.swap_at)
    sample, group_cell_ok = crossbar(hv_lane, hv_ok, settings.maps, map_sel)
    cell_ok = group_cell_ok & ~cleared[:, None]
    energy, energy_time, bad, mixed = filter_array(sample, cell_ok, bank, settings.coef, settings.ped, epoch)
    codes = code(energy, energy_time, bad, settings)
    reported_bank = np.where(cleared, 0, bank)
    records, masks = [], []
    for i in range(n):
        history = [window_ok[m] if m >= 0 and epoch[m] == epoch[i] else np.zeros(GROUPS, dtype=bool)
                   for m in range(i - 3, i + 1)]
        records.append(record(sample[i], energy[i], history, reported_bank[i], mixed[i], group_ok=hv_ok[i]))
        # The group check re-arms inside the cleared span at a crossing that the model does not
        # time, so record_valid and group_invalid are open there.
        mask = record_mask(group_cell_ok[i])
        masks.append(mask & ~GROUP_CHECK_BITS if cleared[i] else mask)
    return Result(hv_lane, hv_ok, cleared, map_sel, reported_bank, sample, cell_ok, energy, energy_time, bad,
                  mixed, codes, records, masks)
