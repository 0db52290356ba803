# Synthetic LTE downlink at 3.84 Msps

from dataclasses import dataclass

import numpy as np

import lte

# Uplink-downlink configuration 1 with special subframe configuration 1
TDD_SUBFRAMES = "DSUUDDSUUD"
DWPTS_SYMBOLS = {False: 9, True: 8}


@dataclass
class CellSignal:
    pci: int
    tdd: int
    extended: int
    frame_start: int
    gains: tuple
    level_db: float = 0.0
    load: float = 0.5
    seed: int = 1

    @property
    def nid2(self):
        return self.pci % 3

    @property
    def group(self):
        return self.pci // 3

    def pss_position(self, subframe=0):
        offset = lte.pss_useful_offset(self.tdd, self.extended)
        return (self.frame_start + offset + subframe * lte.SUBFRAME_SAMPLES) % lte.FRAME_SAMPLES


def symbol_is_downlink(cell, slot, symbol):
    if not cell.tdd:
        return True
    kind = TDD_SUBFRAMES[slot // 2]
    if kind == "D":
        return True
    if kind == "U":
        return False
    symbols = 6 if cell.extended else 7
    return (slot % 2) * symbols + symbol < DWPTS_SYMBOLS[bool(cell.extended)]


def resource_grid(cell):
    rng = np.random.default_rng(cell.seed)
    symbols = 6 if cell.extended else 7
    grid = np.zeros((20, symbols, lte.CENTRE_RES), dtype=complex)
    sync = lte.sync_symbols(cell.tdd, cell.extended)
    crs_symbols = (0, symbols - 3)

    for slot in range(20):
        for symbol in range(symbols):
            if not symbol_is_downlink(cell, slot, symbol):
                continue
            row = grid[slot, symbol]

            # Fill data REs with QPSK
            used = rng.random(lte.CENTRE_RES) < cell.load
            bits = rng.integers(0, 2, size=(lte.CENTRE_RES, 2))
            row[:] = np.where(used, ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2), 0)

            # Overlay port 0 reference signals
            if symbol in crs_symbols:
                values = lte.crs_values(cell.pci, slot, symbol, not cell.extended, first=104, count=12)
                shift = lte.crs_shift(cell.pci, symbol)
                for i in range(12):
                    row[6 * i + shift] = values[i] / np.sqrt(2)
                    row[6 * i + (shift + 3) % 6] = 0

            # Overlay synchronization signals
            if slot % 10 == sync["sss"][0] and symbol == sync["sss"][1]:
                row[:] = 0
                row[5:67] = lte.sss_sequence(cell.group, cell.nid2, 0 if slot < 10 else 5)
            if slot % 10 == sync["pss"][0] and symbol == sync["pss"][1]:
                row[:] = 0
                row[5:67] = lte.pss_sequence(cell.nid2)
    return grid


def modulate(grid, extended):
    frame = np.zeros(lte.FRAME_SAMPLES, dtype=complex)
    bins = np.array([lte.centre_bin(k) % lte.FFT_SIZE for k in range(lte.CENTRE_RES)])
    scale = lte.FFT_SIZE / np.sqrt(lte.CENTRE_RES)
    cps = lte.cp_lengths(extended)
    for slot in range(20):
        position = slot * lte.SLOT_SAMPLES
        for symbol, cp in enumerate(cps):
            spectrum = np.zeros(lte.FFT_SIZE, dtype=complex)
            spectrum[bins] = grid[slot, symbol]
            body = np.fft.ifft(spectrum) * scale
            frame[position:position + cp] = body[-cp:]
            frame[position + cp:position + cp + lte.FFT_SIZE] = body
            position += cp + lte.FFT_SIZE
    return frame


def cell_frame(cell):
    frame = modulate(resource_grid(cell), cell.extended)
    return np.roll(frame, cell.frame_start)


def received_frame(cells, noise_db, rms, seed, clip_gain=1.0):
    rng = np.random.default_rng(seed)
    total = np.zeros((lte.FRAME_SAMPLES, 2), dtype=complex)
    for cell in cells:
        waveform = cell_frame(cell) * 10 ** (cell.level_db / 20)
        for antenna in (0, 1):
            total[:, antenna] += cell.gains[antenna] * waveform

    # Add noise relative to a unit-power cell
    sigma = 10 ** (noise_db / 20) / np.sqrt(2)
    total += sigma * (rng.standard_normal(total.shape) + 1j * rng.standard_normal(total.shape))

    # Scale to the wanted level and round to 8 bits
    total *= rms / np.sqrt(np.mean(np.abs(total) ** 2)) * clip_gain
    samples = np.stack([np.round(total.real), np.round(total.imag)], axis=-1)
    return np.clip(samples, -128, 127).astype(np.int64)
