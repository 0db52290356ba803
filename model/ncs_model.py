# Uddevalla-NCS reference model

import math
from dataclasses import dataclass, field

import numpy as np

import lte

LANES = 4
SLICES = 4
HYPOTHESES = 336
GROUPS = 168
PASSES = -(-HYPOTHESES // (SLICES * LANES))
CRS_BASE = 8 * PASSES
GRID = 38400
HALF_FRAME = 19200
WINDOW = 1024
BRANCH = WINDOW // 2
REF_LENGTH = 128
SCORE_SHIFT = 9
SCORE_MASK = (1 << 24) - 1
CRS_THRESHOLD = 0x001000
AMPLITUDE = 256
SSS_LEVEL = 704
CRS_LEVEL = 448
RANKS = 8


@dataclass(frozen=True)
class Mode:
    name: str
    sss_symbol: int
    crs_symbol: int
    crs_offset: int
    lag_min: int
    lag_max: int
    window_offset: int
    nominal_lag: int


MODES = {
    (0, 0): Mode("FDD normal", 5, 4, -274, 274, 769, 794, 520),
    (0, 1): Mode("FDD extended", 4, 3, -320, 320, 769, 864, 544),
    (1, 0): Mode("TDD normal", 6, 0, 276, 0, 493, 1070, 246),
    (1, 1): Mode("TDD extended", 5, 0, 320, 0, 449, 1184, 224),
}


def crs_slot(duplex, timing):
    if duplex:
        return 12 if timing else 2
    return 10 if timing else 0


# Command and result words
@dataclass
class Command:
    tag: int
    carrier: int
    nid2: int
    pss_pos: int
    duplex: int
    cp: int
    lag_lo: int
    lag_hi: int

    def encode(self):
        return ((self.tag & 0x1F)
                | (self.carrier & 0x7) << 5
                | (self.nid2 & 0x3) << 8
                | (self.pss_pos & 0xFFFF) << 10
                | (self.duplex & 1) << 26
                | (self.cp & 1) << 27
                | (self.lag_lo & 0x3FF) << 28
                | (self.lag_hi & 0x3FF) << 38)

    @classmethod
    def decode(cls, word):
        return cls(tag=word & 0x1F,
                   carrier=(word >> 5) & 0x7,
                   nid2=(word >> 8) & 0x3,
                   pss_pos=(word >> 10) & 0xFFFF,
                   duplex=(word >> 26) & 1,
                   cp=(word >> 27) & 1,
                   lag_lo=(word >> 28) & 0x3FF,
                   lag_hi=(word >> 38) & 0x3FF)

    @property
    def mode(self):
        return MODES[(self.duplex, self.cp)]

    def in_range(self):
        mode = self.mode
        return (self.nid2 <= 2
                and self.pss_pos < GRID
                and mode.lag_min <= self.lag_lo <= mode.lag_max
                and mode.lag_min <= self.lag_hi <= mode.lag_max
                and self.lag_lo <= self.lag_hi)

    def window_starts(self):
        start_a = (self.pss_pos - self.mode.window_offset) % GRID
        return start_a, (start_a + HALF_FRAME) % GRID


@dataclass
class Cell:
    rank: int
    group: int
    pci: int
    timing: int
    lag: int
    sss_score: int
    crs_score: int = 0
    confirmed: int = 0


def identity_beat(tag, carrier, rank, cell=None, last=0, error=0):
    word = 0 | last << 1 | error << 2
    if cell is not None:
        word |= cell.confirmed << 3 | cell.timing << 4 | cell.lag << 5 | cell.pci << 15
    return word | rank << 24 | tag << 27 | carrier << 32


def score_beat(tag, carrier, rank, cell=None, last=0, error=0):
    word = 1 | last << 1 | error << 2
    if cell is not None:
        word |= cell.confirmed << 3 | cell.sss_score << 4 | cell.crs_score << 29
    return word | rank << 53 | tag << 56 | carrier << 61


def flagged_beats(command):
    return [identity_beat(command.tag, command.carrier, 0, last=1, error=1),
            score_beat(command.tag, command.carrier, 0, last=1, error=1)]


def result_beats(command, cells):
    beats = []
    for cell in cells:
        last = 1 if cell.rank == RANKS - 1 else 0
        beats.append(identity_beat(command.tag, command.carrier, cell.rank, cell, last))
        beats.append(score_beat(command.tag, command.carrier, cell.rank, cell, last))
    return beats


# Exact 128-point IFFT
def twiddle(n, e):
    theta = 2 * math.pi * e / n
    return math.floor(4096 * math.cos(theta) + 0.5), math.floor(4096 * math.sin(theta) + 0.5)


def rotate(re, im, n, exponents):
    cos_table = np.array([twiddle(n, e)[0] for e in exponents], dtype=np.int64)
    sin_table = np.array([twiddle(n, e)[1] for e in exponents], dtype=np.int64)
    keep = np.array([e == 0 for e in exponents])
    out_re = (re * cos_table - im * sin_table + 2048) >> 12
    out_im = (re * sin_table + im * cos_table + 2048) >> 12
    return np.where(keep, re, out_re), np.where(keep, im, out_im)


def idft_exact(re, im):
    n = re.shape[-1]
    if n == 2:
        out_re = np.stack([re[..., 0] + re[..., 1], re[..., 0] - re[..., 1]], axis=-1)
        out_im = np.stack([im[..., 0] + im[..., 1], im[..., 0] - im[..., 1]], axis=-1)
        return out_re, out_im

    # Radix-4 butterfly on quarters
    q = n // 4
    a_re, b_re, c_re, d_re = (re[..., i * q:(i + 1) * q] for i in range(4))
    a_im, b_im, c_im, d_im = (im[..., i * q:(i + 1) * q] for i in range(4))
    p_re, p_im = a_re + c_re, a_im + c_im
    r_re, r_im = a_re - c_re, a_im - c_im
    q_re, q_im = b_re + d_re, b_im + d_im
    s_re, s_im = b_re - d_re, b_im - d_im
    branches = {
        0: (p_re + q_re, p_im + q_im),
        2: (p_re - q_re, p_im - q_im),
        1: (r_re - s_im, r_im + s_re),
        3: (r_re + s_im, r_im - s_re),
    }

    # Twiddle and recurse per output phase
    out_re = np.zeros_like(re)
    out_im = np.zeros_like(im)
    for phase, (h_re, h_im) in branches.items():
        y_re, y_im = rotate(h_re, h_im, n, [n3 * phase for n3 in range(q)])
        sub_re, sub_im = idft_exact(y_re, y_im)
        out_re[..., phase::4] = sub_re
        out_im[..., phase::4] = sub_im
    return out_re, out_im


# Quantizer and reference words
def quantize(values, level):
    return np.where(values >= level, 3,
                    np.where(values >= 0, 1,
                             np.where(values >= -level, -1, -3))).astype(np.int64)


def level_code(values):
    values = np.asarray(values)
    return ((values < 0).astype(np.int64) << 1) | (np.abs(values) == 3).astype(np.int64)


def reference_words(ref_re, ref_im):
    codes = level_code(ref_im) << 2 | level_code(ref_re)
    words = []
    for n in range(REF_LENGTH // 16):
        word = 0
        for t in range(16):
            word |= int(codes[16 * n + t]) << (4 * t)
        words.append(word)
    return words


def spectrum_bins(values_by_re):
    re = np.zeros(REF_LENGTH, dtype=np.int64)
    im = np.zeros(REF_LENGTH, dtype=np.int64)
    for k, value in values_by_re.items():
        b = lte.centre_bin(k) % REF_LENGTH
        re[b] = int(value.real)
        im[b] = int(value.imag)
    return re, im


def sss_spectrum(group, nid2, subframe):
    d = lte.sss_sequence(group, nid2, subframe)
    return spectrum_bins({n + 5: complex(AMPLITUDE * int(d[n]), 0) for n in range(62)})


def crs_spectrum(pci, ns, symbol, normal_cp):
    values = lte.crs_values(pci, ns, symbol, normal_cp, first=104, count=12)
    shift = lte.crs_shift(pci, symbol)
    return spectrum_bins({6 * i + shift: AMPLITUDE * values[i] for i in range(12)})


_sss_cache = {}


def sss_time(nid2):
    re = np.zeros((HYPOTHESES, REF_LENGTH), dtype=np.int64)
    im = np.zeros((HYPOTHESES, REF_LENGTH), dtype=np.int64)
    for group in range(GROUPS):
        for subframe in (0, 1):
            re[2 * group + subframe], im[2 * group + subframe] = sss_spectrum(group, nid2, 5 * subframe)
    return idft_exact(re, im)


def sss_references(nid2):
    if nid2 not in _sss_cache:
        time_re, time_im = sss_time(nid2)
        _sss_cache[nid2] = (quantize(time_re, SSS_LEVEL), quantize(time_im, SSS_LEVEL))
    return _sss_cache[nid2]


def crs_reference(pci, ns, symbol, normal_cp):
    re, im = crs_spectrum(pci, ns, symbol, normal_cp)
    time_re, time_im = idft_exact(re, im)
    return quantize(time_re, CRS_LEVEL), quantize(time_im, CRS_LEVEL)


# Capture into banks
def capture_window(frame, start):
    positions = (start + np.arange(WINDOW)) % GRID
    return frame[positions]


def bank_words(window, antenna):
    words = []
    for branch in (0, 1):
        samples = window[branch::2, antenna]
        for word in range(BRANCH // 4):
            value = 0
            for slot in range(4):
                i_part, q_part = samples[4 * word + slot]
                value |= ((int(q_part) & 0xFF) << 8 | (int(i_part) & 0xFF)) << (16 * slot)
            words.append(value)
    return words


# Correlation and score
def lag_samples(window, lag):
    branch, m0 = lag & 1, lag >> 1
    samples = window[branch::2][m0:m0 + REF_LENGTH]
    assert samples.shape[0] == REF_LENGTH
    return samples.astype(np.int64)


def correlate(ref_re, ref_im, samples):
    energy = 0
    for antenna in (0, 1):
        x_i = samples[:, antenna, 0]
        x_q = samples[:, antenna, 1]
        acc_i = ref_re @ x_i + ref_im @ x_q
        acc_q = ref_re @ x_q - ref_im @ x_i
        energy = energy + acc_i * acc_i + acc_q * acc_q
    return energy


def score(energy):
    return (np.asarray(energy, dtype=np.int64) >> SCORE_SHIFT) & SCORE_MASK


# Sorter list
class Sorter:
    def __init__(self, size=RANKS):
        self.size = size
        self.entries = []

    def offer(self, group, total, timing, lag):
        for index, entry in enumerate(self.entries):
            if entry[0] == group:
                if total <= entry[1]:
                    return
                del self.entries[index]
                break
        position = sum(1 for entry in self.entries if entry[1] >= total)
        self.entries.insert(position, (group, total, timing, lag))
        del self.entries[self.size:]


@dataclass
class Sweep:
    lags: list
    scores_a: dict = field(default_factory=dict)
    scores_b: dict = field(default_factory=dict)
    peak_energy: int = 0


def run_sweep(command, window_a, window_b, sorter):
    ref_re, ref_im = sss_references(command.nid2)
    sweep = Sweep(list(range(command.lag_lo, command.lag_hi + 1)))
    for lag in sweep.lags:
        energy_a = correlate(ref_re, ref_im, lag_samples(window_a, lag))
        energy_b = correlate(ref_re, ref_im, lag_samples(window_b, lag))
        sweep.peak_energy = max(sweep.peak_energy, int(energy_a.max()), int(energy_b.max()))
        score_a = score(energy_a)
        score_b = score(energy_b)
        sweep.scores_a[lag] = score_a
        sweep.scores_b[lag] = score_b

        # Pair both frame timings per group
        for group in range(GROUPS):
            sum0 = int(score_a[2 * group]) + int(score_b[2 * group + 1])
            sum1 = int(score_a[2 * group + 1]) + int(score_b[2 * group])
            if sum1 > sum0:
                sorter.offer(group, sum1, 1, lag)
            else:
                sorter.offer(group, sum0, 0, lag)
    return sweep


def confirm(command, window_a, cell, threshold):
    mode = command.mode
    ns = crs_slot(command.duplex, cell.timing)
    ref_re, ref_im = crs_reference(cell.pci, ns, mode.crs_symbol, command.cp == 0)
    energy = correlate(ref_re, ref_im, lag_samples(window_a, cell.lag + mode.crs_offset))
    cell.crs_score = int(score(energy))
    cell.confirmed = 1 if cell.crs_score >= threshold else 0
    return int(energy)


@dataclass
class Outcome:
    command: Command
    beats: list
    cells: list = field(default_factory=list)
    sweep: Sweep = None
    crs_energy: list = field(default_factory=list)


def run_command(command, frame, threshold=CRS_THRESHOLD):
    if not command.in_range():
        return Outcome(command, flagged_beats(command))

    start_a, start_b = command.window_starts()
    window_a = capture_window(frame, start_a)
    window_b = capture_window(frame, start_b)

    sorter = Sorter()
    sweep = run_sweep(command, window_a, window_b, sorter)

    cells = []
    crs_energy = []
    for rank, (group, total, timing, lag) in enumerate(sorter.entries):
        cell = Cell(rank, group, 3 * group + command.nid2, timing, lag, total)
        crs_energy.append(confirm(command, window_a, cell, threshold))
        cells.append(cell)
    return Outcome(command, result_beats(command, cells), cells, sweep, crs_energy)
