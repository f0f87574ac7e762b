from dataclasses import dataclass

import numpy as np

from . import CELLS, GAINS, TAPS
from . import physics
from .datapath import Settings, default_maps
from .link import encode, sample_word, SEQ_MOD

SEED = 20261221


@dataclass
class Case:
    name: str
    summary: str
    link: np.ndarray        # [n, 4, 9] words as sent by the link device
    running: np.ndarray     # [n, 4] group sends this crossing
    settings: Settings
    seq0: list
    restart: int = 0        # crossings tabled after a processing reset at each row (0: no table)


# COMMON PIECES

def cell_pedestals(phys, rng):
    """True pedestal per cell and gain in counts, on the 0.25 grid of the 12.2 register."""
    return phys.pedestal + rng.integers(-40, 41, size=(CELLS, GAINS)) / 4.0


def physics_settings(phys, rng, pedestal, **registers):
    coef = physics.coefficient_set(phys)
    bank = np.broadcast_to(coef, (CELLS,) + coef.shape)
    ped = np.rint(pedestal * 4).astype(np.int64)
    return Settings(coef=np.stack([bank, bank]).copy(), ped=np.stack([ped, ped]).copy(),
                    maps=default_maps(), **registers)


def physics_lanes(phys, rng, n, pedestal, energies=(500.0, 200000.0), rate=0.06, phase_ns=2.0,
                  negative=0.0, gain_force=None):
    """Pulses at random crossings, energies (log-uniform), phases, over pile-up and noise."""
    shape = (CELLS, n)
    signal = physics.pileup(phys, rng, shape) + physics.electronic_noise(phys, rng, shape)
    hits = rng.random(shape) < rate
    hits[:, :8] = False
    for cell, peak in zip(*np.nonzero(hits)):
        energy = np.exp(rng.uniform(np.log(energies[0]), np.log(energies[1])))
        if rng.random() < negative:
            energy = -energy
        signal[cell] = physics.add_pulse(phys, signal[cell], peak, energy, rng.uniform(-phase_ns, phase_ns))
    gain, adc = physics.digitize(phys, signal, rng, gain_force=gain_force, pedestal=pedestal[:, None, :])
    return (gain << 12 | adc).T.astype(np.int64)


def pack(lanes, seq0, running=None):
    if running is None:
        running = np.ones((lanes.shape[0], 4), dtype=bool)
    return encode(lanes, seq0), running


def synthetic_settings(**registers):
    """E(n) = x(n) and ET(n) = x(n-1) at every gain; P[g] = 8000 + g so every x is reachable."""
    coef = np.zeros((2, CELLS, GAINS, 2, TAPS), dtype=np.int64)
    coef[:, :, :, 0, 0] = 1 << 13
    coef[:, :, :, 1, 1] = 1 << 10
    ped = np.broadcast_to(8000 + np.arange(GAINS), (2, CELLS, GAINS)).astype(np.int64).copy()
    return Settings(coef=coef, ped=ped, maps=default_maps(), **registers)


def synthetic_word(x):
    gain = (-x) % 4
    adc = (x + 8000 + gain) // 4
    if not 0 <= adc <= 4095:
        raise ValueError("x = %d not reachable" % x)
    return sample_word(gain, adc)


def edge_points(settings):
    """(E, ET) at, one below and one above every boundary of every window, both signs of ET."""
    points = set()
    t_high, t_neg = settings.t_high, settings.t_neg
    energies = {t_high - 1, t_high, t_high + 1, -1, 0, 1, t_neg - 1, t_neg, t_neg + 1}
    shifts = (settings.sh_high, settings.sh_mid, settings.sh_neg)
    for e in energies:
        points.add((e, 0))
        for sh in shifts:
            for bound in (e << sh, -(e << sh)):
                for delta in (-1, 0, 1):
                    points.add((e, bound + delta))
    # code saturation at 1023 and at 1
    for code in (1022, 1023, 1024):
        e = (code - 32) << settings.code_shift
        points.update({(e - 1, 0), (e, 0), (e + 1, 0)})
    low = (1 - 32) << settings.code_shift
    for e in (low - 1, low, low + 1, low + (1 << settings.code_shift)):
        points.add((e, 0))
        points.add((e, -(e << settings.sh_neg) - 1))
    return sorted(points)


def edge_lanes(settings, points):
    """Cell s walks through every point, starting at point s; four zero crossings first."""
    n = 4 + 2 * len(points)
    lanes = np.zeros((n, CELLS), dtype=np.int64)
    for s in range(CELLS):
        lanes[:4, s] = synthetic_word(0)
        for i in range(len(points)):
            e, et = points[(i + s) % len(points)]
            lanes[4 + 2 * i, s] = synthetic_word(et)
            lanes[5 + 2 * i, s] = synthetic_word(e)
    return lanes


# CASES

def case_pileup():
    rng = np.random.default_rng(SEED + 1)
    phys = physics.Physics(pileup_probability=0.5, pileup_mean_mev=300.0)
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 256, pedestal, rate=0.08)
    seq0 = [5, 17, 40, 63]
    link, running = pack(lanes, seq0)
    return Case("pileup", "pulses over heavy pile-up and noise, natural gain choice",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_gain_transitions():
    rng = np.random.default_rng(SEED + 2)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    n = 8 + 16 * 8
    pair = np.arange(CELLS) % 16
    first, second = pair // 4, pair % 4
    block = (np.arange(n) // 4) % 2
    force = np.where(block[None, :] == 0, first[:, None], second[:, None])
    # peak energies stay inside gain 0 so every forced gain can carry the sample
    lanes = physics_lanes(phys, rng, n, pedestal, energies=(300.0, 18000.0), rate=0.2,
                          gain_force=force)
    seq0 = [0, 0, 0, 0]
    link, running = pack(lanes, seq0)
    return Case("gain_transitions", "gain pair (g1, g2) = divmod(s % 16, 4) alternating every 4 crossings",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_negative_energy():
    rng = np.random.default_rng(SEED + 3)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 256, pedestal, energies=(100.0, 6000.0), rate=0.1, negative=0.6)
    settings = physics_settings(phys, rng, pedestal)
    # pedestals above the true baseline in half the cells push x and E below zero
    settings.ped[:, 16:, :] += 6
    seq0 = [60, 61, 62, 63]
    link, running = pack(lanes, seq0)
    return Case("negative_energy", "negative pulses and raised pedestals in cells 16 to 31",
                link, running, settings, seq0)


def case_window_edges():
    settings = synthetic_settings()
    lanes = edge_lanes(settings, edge_points(settings))
    seq0 = [1, 2, 3, 4]
    link, running = pack(lanes, seq0)
    return Case("window_edges", "every window boundary at default registers, E = x(n), ET = x(n-1)",
                link, running, settings, seq0)


def case_window_edges_programmed():
    settings = synthetic_settings(t_high=1000, t_neg=-300, sh_high=2, sh_mid=0, sh_neg=1, code_shift=0)
    lanes = edge_lanes(settings, edge_points(settings))
    seq0 = [9, 9, 9, 9]
    link, running = pack(lanes, seq0)
    return Case("window_edges_programmed", "every window boundary at programmed thresholds and shifts",
                link, running, settings, seq0)


def case_window_edges_low_threshold():
    settings = synthetic_settings(t_high=-20, t_neg=-40, sh_high=1, sh_mid=3, sh_neg=2)
    lanes = edge_lanes(settings, edge_points(settings))
    seq0 = [50, 51, 52, 53]
    link, running = pack(lanes, seq0)
    return Case("window_edges_low_threshold", "T_high below zero: the high range takes -20 <= E, mid is empty",
                link, running, settings, seq0)


def case_saturation():
    rng = np.random.default_rng(SEED + 6)
    n = 128
    coef = np.zeros((2, CELLS, GAINS, 2, TAPS), dtype=np.int64)
    ped = np.zeros((2, CELLS, GAINS), dtype=np.int64)
    extremes = np.array([physics.COEF_MAX, physics.COEF_MIN])
    lanes = np.zeros((n, CELLS), dtype=np.int64)
    for s in range(CELLS):
        kind = s % 8
        if kind == 0:
            coef[:, s, :, 0, :] = physics.COEF_MAX
        elif kind == 1:
            coef[:, s, :, 0, :] = physics.COEF_MIN
        elif kind == 2:
            coef[:, s, :, 1, :] = physics.COEF_MAX
            coef[:, s, :, 0, :] = 4096
        elif kind == 3:
            coef[:, s, :, 1, :] = physics.COEF_MIN
            coef[:, s, :, 0, :] = -4096
        else:
            coef[:, s] = rng.choice(extremes, size=(GAINS, 2, TAPS))
        ped[:, s, :] = rng.choice([0, 16383, 8000], size=GAINS)
        choice = rng.random(n)
        adc = np.where(choice < 0.4, 4095, np.where(choice < 0.7, 0, rng.integers(0, 4096, n)))
        gain = rng.integers(0, GAINS, n)
        lanes[:, s] = gain << 12 | adc
    settings = Settings(coef=coef, ped=ped, maps=default_maps())
    seq0 = [33, 34, 35, 36]
    link, running = pack(lanes, seq0)
    return Case("saturation", "largest ADC codes, pedestals and coefficients, E saturation",
                link, running, settings, seq0)


def case_bank_swap():
    rng = np.random.default_rng(SEED + 7)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 200, pedestal, rate=0.1)
    settings = physics_settings(phys, rng, pedestal, swap_at=[100])
    other = physics.coefficient_set(physics.Physics(drift_ns=400.0, electronic_mev=80.0))
    settings.coef[1] = other
    settings.ped[1] += 5
    seq0 = [10, 20, 30, 40]
    link, running = pack(lanes, seq0)
    return Case("bank_swap", "coefficient and pedestal bank swap at crossing 100",
                link, running, settings, seq0)


def case_map_switch():
    rng = np.random.default_rng(SEED + 8)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 200, pedestal, rate=0.1)
    settings = physics_settings(phys, rng, pedestal, switch_at=[120])
    settings.maps[1] = (13 * np.arange(CELLS) + 5) % CELLS
    seq0 = [0, 16, 32, 48]
    link, running = pack(lanes, seq0)
    link[130, 2, 8] ^= 0x01
    return Case("map_switch", "map switch at crossing 120 to cell s <- lane (13 s + 5) mod 32; group 2 CRC error at 130",
                link, running, settings, seq0)


def case_crc_error():
    rng = np.random.default_rng(SEED + 9)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 200, pedestal, rate=0.15)
    seq0 = [3, 7, 11, 13]
    link, running = pack(lanes, seq0)
    link[100, 1, 8] ^= 0x01
    link[150, 0, 3] ^= 1 << 7
    return Case("crc_error", "group 1 check word corrupted at crossing 100, group 0 lane 3 bit 7 flipped at 150",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_stuck_lane():
    rng = np.random.default_rng(SEED + 10)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 200, pedestal, rate=0.1)
    seq0 = [21, 22, 23, 24]
    link, running = pack(lanes, seq0)
    link[50:150, 2, 5] = 0x3FFF
    return Case("stuck_lane", "group 2 lane 5 stuck high from crossing 50 to 149",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_stopped_group():
    rng = np.random.default_rng(SEED + 11)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 220, pedestal, rate=0.1)
    seq0 = [0, 0, 0, 0]
    running = np.ones((220, 4), dtype=bool)
    running[60:140, 3] = False
    link, _ = pack(lanes, seq0)
    link[60:140, 3] = 0
    return Case("stopped_group", "group 3 stopped from crossing 60 to 139, past one sequence wrap, then back",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_stale_entries():
    rng = np.random.default_rng(SEED + 12)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    lanes = physics_lanes(phys, rng, 220, pedestal, rate=0.1)
    seq0 = [0, 0, 0, (6 - 78) % SEQ_MOD]
    link, running = pack(lanes, seq0)
    for i in range(80, 180):
        link[i, 3] = link[78 + (i % 2), 3]
    return Case("stale_entries", "group 3 repeats its words of sequence 6 and 7 from crossing 80 to 179",
                link, running, physics_settings(phys, rng, pedestal), seq0)


def case_proc_restart():
    rng = np.random.default_rng(SEED + 13)
    phys = physics.Physics()
    pedestal = cell_pedestals(phys, rng)
    n = SEQ_MOD
    lanes = physics_lanes(phys, rng, n, pedestal, energies=(300.0, 18000.0), rate=0.2, gain_force=0)
    seq0 = [7, 19, 33, 58]
    link, running = pack(lanes, seq0)
    return Case("proc_restart", "gain 0 pulses repeated every 64 crossings, records after a processing reset at each row",
                link, running, physics_settings(phys, rng, pedestal), seq0, restart=25)


BUILDERS = {
    "pileup": case_pileup,
    "gain_transitions": case_gain_transitions,
    "negative_energy": case_negative_energy,
    "window_edges": case_window_edges,
    "window_edges_programmed": case_window_edges_programmed,
    "window_edges_low_threshold": case_window_edges_low_threshold,
    "saturation": case_saturation,
    "bank_swap": case_bank_swap,
    "map_switch": case_map_switch,
    "crc_error": case_crc_error,
    "stuck_lane": case_stuck_lane,
    "stopped_group": case_stopped_group,
    "stale_entries": case_stale_entries,
    "proc_restart": case_proc_restart,
}
