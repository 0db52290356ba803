# Reference model unit tests

import math
import os
import sys
import unittest

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lte
import ncs_model as model
from downlink import CellSignal, received_frame


class SequenceTest(unittest.TestCase):
    def test_sss_index_table(self):
        known = {0: (0, 1), 1: (1, 2), 29: (29, 30), 30: (0, 2), 58: (28, 30), 59: (0, 3), 167: (2, 9)}
        for group, pair in known.items():
            self.assertEqual(lte.sss_indices(group), pair, f"group {group}")

    def test_sss_index_pairs_unique(self):
        pairs = [lte.sss_indices(group) for group in range(model.GROUPS)]
        self.assertEqual(len(set(pairs)), model.GROUPS)
        for m0, m1 in pairs:
            self.assertTrue(1 <= (m1 - m0) % 31 <= 7)

    def test_m_sequences_balanced(self):
        for sequence in (lte.S_TILDE, lte.C_TILDE, lte.Z_TILDE):
            self.assertEqual(len(sequence), 31)
            self.assertEqual(int(sequence.sum()), -1)
            for shift in range(1, 31):
                self.assertEqual(int(np.dot(sequence, np.roll(sequence, shift))), -1)

    def test_sss_subframes_differ(self):
        for group in (0, 77, 167):
            for nid2 in range(3):
                first = lte.sss_sequence(group, nid2, 0)
                fifth = lte.sss_sequence(group, nid2, 5)
                self.assertEqual(set(first.tolist()), {-1, 1})
                self.assertTrue(np.array_equal(first[0::2] * lte.C_TILDE[(np.arange(31) + nid2) % 31],
                                               lte.S_TILDE[(np.arange(31) + lte.sss_indices(group)[0]) % 31]))
                self.assertFalse(np.array_equal(first, fifth))

    def test_gold_first_bits(self):
        self.assertEqual(lte.gold_sequence(162, 4).tolist(), [1, 0, 1, 1])
        self.assertEqual(lte.gold_sequence(0, 7).tolist(), [0, 0, 0, 0, 0, 0, 1])

    def test_crs_c_init(self):
        self.assertEqual(lte.crs_c_init(0, 0, 0, True), 8 * 1024 + 1)
        self.assertEqual(lte.crs_c_init(1, 10, 4, False), (1 << 10) * (77 + 5) * 3 + 2)
        self.assertLess(lte.crs_c_init(503, 19, 6, True), 1 << 31)


class FrameLayoutTest(unittest.TestCase):
    def test_window_offsets_follow_frame(self):
        for (duplex, cp), mode in model.MODES.items():
            distance = lte.pss_useful_offset(duplex, cp) - lte.sss_useful_offset(duplex, cp)
            self.assertEqual(mode.window_offset, distance + mode.nominal_lag, mode.name)

    def test_crs_offsets_follow_frame(self):
        for (duplex, cp), mode in model.MODES.items():
            sss_slot, _ = lte.sync_symbols(duplex, cp)["sss"]
            crs_slot = sss_slot + 1 if duplex else sss_slot
            crs = lte.useful_start(crs_slot, mode.crs_symbol, cp)
            self.assertEqual(crs - lte.sss_useful_offset(duplex, cp), mode.crs_offset, mode.name)

    def test_lag_ranges_fit_window(self):
        for mode in model.MODES.values():
            for lag in (mode.lag_min, mode.lag_max):
                for start in (lag, lag + mode.crs_offset):
                    self.assertGreaterEqual(start, 0)
                    self.assertLessEqual((start >> 1) + model.REF_LENGTH, model.BRANCH)


class TransformTest(unittest.TestCase):
    def test_impulse_is_exact(self):
        re = np.zeros((1, 128), dtype=np.int64)
        im = np.zeros((1, 128), dtype=np.int64)
        re[0, 0], im[0, 0] = 256, -256
        out_re, out_im = model.idft_exact(re, im)
        self.assertTrue(np.all(out_re == 256))
        self.assertTrue(np.all(out_im == -256))

    def test_against_numpy(self):
        rng = np.random.default_rng(3)
        re = rng.choice([-256, 256], size=(200, 128))
        im = rng.choice([-256, 256], size=(200, 128))
        out_re, out_im = model.idft_exact(re, im)
        reference = np.fft.ifft(re + 1j * im, axis=1) * 128
        self.assertLess(np.abs(out_re - reference.real).max(), 12)
        self.assertLess(np.abs(out_im - reference.imag).max(), 12)

    def test_sss_against_numpy(self):
        for group, nid2, subframe in ((0, 0, 0), (91, 1, 5), (167, 2, 0)):
            re, im = model.sss_spectrum(group, nid2, subframe)
            out_re, out_im = model.idft_exact(re[None], im[None])
            reference = np.fft.ifft(re + 1j * im) * 128
            self.assertLess(np.abs(out_re[0] - reference.real).max(), 8)
            self.assertLess(np.abs(out_im[0] - reference.imag).max(), 8)
            self.assertLess(max(np.abs(out_re).max(), np.abs(out_im).max()), 1 << 17)

    def test_twiddles_clear_of_rounding_ties(self):
        for e in range(128):
            for value in (math.cos(2 * math.pi * e / 128), math.sin(2 * math.pi * e / 128)):
                self.assertGreater(abs((4096 * value) % 1 - 0.5), 1e-3)
        self.assertEqual(model.twiddle(128, 16), (2896, 2896))
        self.assertEqual(model.twiddle(8, 2), (0, 4096))

    def test_spectrum_bins(self):
        re, _ = model.sss_spectrum(0, 0, 0)
        used = set(np.nonzero(re)[0].tolist())
        self.assertEqual(used, set(range(1, 32)) | set(range(97, 128)))


class ReferenceTest(unittest.TestCase):
    def test_quantizer_levels(self):
        values = np.array([704, 703, 0, -1, -704, -705])
        self.assertEqual(model.quantize(values, model.SSS_LEVEL).tolist(), [3, 1, 1, -1, -1, -3])
        self.assertEqual(model.quantize(np.array([448, 447, -449]), model.CRS_LEVEL).tolist(), [3, 1, -3])

    def test_level_codes(self):
        self.assertEqual(model.level_code(np.array([1, 3, -1, -3])).tolist(), [0, 1, 2, 3])

    def test_word_packing(self):
        ref_re = np.array([1, 3, -1, -3] * 32)
        ref_im = np.array([-3] * 128)
        words = model.reference_words(ref_re, ref_im)
        self.assertEqual(len(words), 8)
        self.assertEqual(words[0] & 0xFFFF, 0xFEDC)
        self.assertEqual(words[0], 0xFEDCFEDCFEDCFEDC)

    def test_crs_reference_levels(self):
        ref_re, ref_im = model.crs_reference(85, 0, 3, False)
        self.assertEqual(set(ref_re.tolist()) | set(ref_im.tolist()), {-3, -1, 1, 3})

    def test_score_range(self):
        largest = 0
        for nid2 in range(3):
            ref_re, ref_im = model.sss_references(nid2)
            largest = max(largest, int((np.abs(ref_re).sum(1) + np.abs(ref_im).sum(1)).max()))
        self.assertEqual(largest, 634)

        # Add every CRS reference that the four modes can request
        spectra = [model.crs_spectrum(pci, ns, symbol, normal)
                   for pci in range(504)
                   for ns, symbol, normal in ((0, 4, 1), (10, 4, 1), (0, 3, 0), (10, 3, 0),
                                              (2, 0, 1), (12, 0, 1), (2, 0, 0), (12, 0, 0))]
        time_re, time_im = model.idft_exact(np.array([s[0] for s in spectra]), np.array([s[1] for s in spectra]))
        levels = (np.abs(model.quantize(time_re, model.CRS_LEVEL)).sum(1)
                  + np.abs(model.quantize(time_im, model.CRS_LEVEL)).sum(1))
        largest = max(largest, int(levels.max()))
        self.assertEqual(largest, 636)

        # Check that a strong enough cell can carry the energy past the score's top bit
        self.assertGreater(2 * (128 * largest) ** 2, 1 << (24 + model.SCORE_SHIFT))


class DatapathTest(unittest.TestCase):
    def test_bank_words(self):
        window = np.zeros((model.WINDOW, 2, 2), dtype=np.int64)
        window[:, 0, 0] = np.arange(model.WINDOW) % 128
        window[:, 1, 1] = -1
        words = model.bank_words(window, 0)
        self.assertEqual(words[0], 0x0006000400020000)
        self.assertEqual(words[128], 0x0007000500030001)
        self.assertEqual(model.bank_words(window, 1)[5], 0xFF00FF00FF00FF00)

    def test_lag_samples(self):
        window = np.zeros((model.WINDOW, 2, 2), dtype=np.int64)
        window[:, 0, 0] = np.arange(model.WINDOW) % 100
        samples = model.lag_samples(window, 769)
        self.assertEqual(samples[0, 0, 0], 769 % 100)
        self.assertEqual(samples[127, 0, 0], (769 + 254) % 100)

    def test_correlation_matches_complex_sum(self):
        rng = np.random.default_rng(7)
        ref_re = rng.choice([-3, -1, 1, 3], size=(4, 128))
        ref_im = rng.choice([-3, -1, 1, 3], size=(4, 128))
        samples = rng.integers(-128, 128, size=(128, 2, 2))
        energy = model.correlate(ref_re, ref_im, samples)
        for row in range(4):
            total = 0
            for antenna in (0, 1):
                x = samples[:, antenna, 0] + 1j * samples[:, antenna, 1]
                total += abs(np.sum(x * np.conj(ref_re[row] + 1j * ref_im[row]))) ** 2
            self.assertEqual(int(energy[row]), int(round(total)))

    def test_full_scale_accumulator(self):
        ref_re = np.full((1, 128), 3)
        ref_im = np.full((1, 128), -3)
        samples = np.zeros((128, 2, 2), dtype=np.int64)
        samples[:, :, 0] = -128
        samples[:, :, 1] = 127
        energy = int(model.correlate(ref_re, ref_im, samples)[0])
        self.assertEqual(energy, 2 * (128 * (3 * 128 + 3 * 127)) ** 2 + 2 * (128 * (3 * 127 - 3 * 128)) ** 2)

    def test_score_bits(self):
        self.assertEqual(int(model.score((1 << 33) + 5 * 512 + 511)), 5)
        self.assertEqual(int(model.score((1 << 33) - 1)), (1 << 24) - 1)


class SorterTest(unittest.TestCase):
    def groups(self, sorter):
        return [entry[0] for entry in sorter.entries]

    def test_ties_keep_arrival_order(self):
        sorter = model.Sorter()
        for group in (5, 6, 7):
            sorter.offer(group, 100, 0, 10)
        sorter.offer(8, 100, 1, 11)
        self.assertEqual(self.groups(sorter), [5, 6, 7, 8])

    def test_full_list_drops_equal_and_lower(self):
        sorter = model.Sorter()
        for group in range(8):
            sorter.offer(group, 100 - group, 0, 0)
        sorter.offer(20, 93, 0, 1)
        sorter.offer(21, 92, 0, 1)
        self.assertEqual(self.groups(sorter), list(range(8)))
        sorter.offer(22, 94, 1, 1)
        self.assertEqual(self.groups(sorter), [0, 1, 2, 3, 4, 5, 6, 22])

    def test_repeat_group_needs_larger_sum(self):
        sorter = model.Sorter()
        sorter.offer(1, 50, 0, 3)
        sorter.offer(2, 60, 0, 3)
        sorter.offer(1, 50, 1, 4)
        self.assertEqual(sorter.entries, [(2, 60, 0, 3), (1, 50, 0, 3)])
        sorter.offer(1, 60, 1, 5)
        self.assertEqual(sorter.entries, [(2, 60, 0, 3), (1, 60, 1, 5)])
        sorter.offer(1, 61, 0, 6)
        self.assertEqual(sorter.entries, [(1, 61, 0, 6), (2, 60, 0, 3)])

    def test_repeat_group_never_duplicates(self):
        rng = np.random.default_rng(9)
        sorter = model.Sorter()
        for _ in range(2000):
            sorter.offer(int(rng.integers(0, 12)), int(rng.integers(0, 20)), 0, 0)
            groups = self.groups(sorter)
            self.assertEqual(len(groups), len(set(groups)))
            sums = [entry[1] for entry in sorter.entries]
            self.assertEqual(sums, sorted(sums, reverse=True))


class CommandTest(unittest.TestCase):
    def command(self, **fields):
        values = dict(tag=3, carrier=5, nid2=1, pss_pos=1000, duplex=0, cp=0, lag_lo=500, lag_hi=507)
        values.update(fields)
        return model.Command(**values)

    def test_round_trip(self):
        command = self.command(tag=31, carrier=7, nid2=2, pss_pos=38399, duplex=1, cp=1, lag_lo=0, lag_hi=449)
        self.assertEqual(model.Command.decode(command.encode()), command)
        self.assertEqual(command.encode() >> 48, 0)

    def test_ranges(self):
        self.assertTrue(self.command().in_range())
        self.assertFalse(self.command(nid2=3).in_range())
        self.assertFalse(self.command(pss_pos=38400).in_range())
        self.assertFalse(self.command(lag_lo=273).in_range())
        self.assertFalse(self.command(lag_hi=770).in_range())
        self.assertFalse(self.command(lag_lo=508).in_range())
        self.assertTrue(self.command(duplex=1, lag_lo=0, lag_hi=493).in_range())
        self.assertFalse(self.command(duplex=1, cp=1, lag_lo=0, lag_hi=450).in_range())

    def test_window_starts_wrap(self):
        start_a, start_b = self.command(pss_pos=100).window_starts()
        self.assertEqual(start_a, 38400 + 100 - 794)
        self.assertEqual(start_b, (start_a + 19200) % 38400)

    def test_flagged_beats(self):
        beats = model.flagged_beats(self.command(tag=9, carrier=6))
        self.assertEqual(beats, [0b110 | 9 << 27 | 6 << 32, 0b111 | 9 << 56 | 6 << 61])

    def test_result_fields(self):
        cell = model.Cell(rank=7, group=100, pci=301, timing=1, lag=769, sss_score=(1 << 25) - 1,
                          crs_score=(1 << 24) - 1, confirmed=1)
        beats = model.result_beats(self.command(tag=31, carrier=7), [cell])
        identity, scores = beats
        self.assertEqual(identity & 0x1F, 0b11010)
        self.assertEqual((identity >> 5) & 0x3FF, 769)
        self.assertEqual((identity >> 15) & 0x1FF, 301)
        self.assertEqual(identity >> 24, 7 | 31 << 3 | 7 << 8)
        self.assertEqual(scores & 0xF, 0b1011)
        self.assertEqual((scores >> 4) & ((1 << 25) - 1), (1 << 25) - 1)
        self.assertEqual((scores >> 29) & ((1 << 24) - 1), (1 << 24) - 1)
        self.assertEqual(scores >> 53, 7 | 31 << 3 | 7 << 8)


class EndToEndTest(unittest.TestCase):
    def test_cell_found_and_confirmed(self):
        mode = model.MODES[(0, 0)]
        cell = CellSignal(pci=3 * 44 + 1, tdd=0, extended=0, frame_start=5000, gains=(0.8, 0.5j), seed=4)
        frame = received_frame([cell], -15.0, 24.0, seed=5)
        pss_pos = (cell.pss_position(5) + mode.nominal_lag - 600) % model.GRID
        command = model.Command(tag=2, carrier=1, nid2=1, pss_pos=pss_pos, duplex=0, cp=0, lag_lo=598, lag_hi=601)
        outcome = model.run_command(command, frame)
        best = outcome.cells[0]
        self.assertEqual((best.pci, best.lag, best.timing, best.confirmed), (cell.pci, 600, 1, 1))
        self.assertEqual(len(outcome.beats), 16)
        self.assertEqual([beat & 3 for beat in outcome.beats[-2:]], [2, 3])

    def test_bad_command_is_flagged(self):
        frame = np.zeros((model.GRID, 2, 2), dtype=np.int64)
        command = model.Command(tag=4, carrier=0, nid2=3, pss_pos=0, duplex=0, cp=0, lag_lo=300, lag_hi=300)
        self.assertEqual(len(model.run_command(command, frame).beats), 2)


if __name__ == "__main__":
    unittest.main()
