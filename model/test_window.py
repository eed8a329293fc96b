import unittest

import numpy as np

import link
import outer
import staircase
from window import WindowDecoder, crossing

H = outer.H


def clean_decoder(periods, seed=1):
    transmission = link.Transmission(periods, seed)
    decoder = WindowDecoder()
    for block in transmission.blocks:
        decoder.push(block)
    return decoder


def receive_error(decoder, block, row, column):
    # a channel error seen by both codewords that hold the bit
    decoder.blocks[block][row, column] ^= 1
    for g, r, p in ((block, row, 256 + column), (block + 1, column, row)):
        if g in decoder.groups:
            decoder.groups[g][r] ^= H[p]


class CrossingTest(unittest.TestCase):
    def test_row_half(self):
        update, bit = crossing(7, 5, 300)
        self.assertEqual(update, (8, 44, H[5]))
        self.assertEqual(bit, (7, 5, 44))

    def test_column_half(self):
        update, bit = crossing(7, 5, 100)
        self.assertEqual(update, (6, 100, H[261]))
        self.assertEqual(bit, (6, 100, 5))

    def test_applied_correction(self):
        # period 6: groups 2 to 5 decode, 6 is in the bank
        decoder = clean_decoder(7)
        k = 3
        receive_error(decoder, k, 5, 44)
        self.assertEqual(decoder.groups[k][5], H[300])
        self.assertEqual(decoder.groups[k + 1][44], H[5])
        before = list(decoder.groups[k + 1])
        decoder.apply(k, 5, (300,))
        self.assertEqual(decoder.groups[k][5], 0)
        self.assertEqual(decoder.groups[k + 1][44], before[44] ^ H[5])
        self.assertEqual(decoder.groups[k + 1][44], 0)
        self.assertTrue(decoder.consistent())

    def test_applied_column_correction(self):
        decoder = clean_decoder(7)
        k = 4
        receive_error(decoder, k - 1, 100, 5)
        self.assertEqual(decoder.groups[k][5], H[100])
        decoder.apply(k, 5, (100,))
        self.assertEqual(decoder.groups[k - 1][100], 0)
        self.assertTrue(decoder.consistent())


class ScheduleTest(unittest.TestCase):
    def test_groups_and_output(self):
        transmission = link.Transmission(13, 2)
        decoder = WindowDecoder()
        for n, block in enumerate(transmission.blocks):
            output = decoder.push(block)
            self.assertEqual(sorted(decoder.groups), [g for g in range(n - 4, n + 1) if g >= 1])
            self.assertEqual(sorted(decoder.blocks), [b for b in range(n - 5, n + 1) if b >= 0])
            expected = [n - 6] if n >= 7 else []
            self.assertEqual([index for index, _ in output], expected)
            for index, payload in output:
                self.assertTrue((payload == transmission.payload[index].reshape(-1)).all())

    def test_lone_error_corrected_once(self):
        decoder = clean_decoder(7)
        receive_error(decoder, 3, 17, 90)
        decoder.sweep_group(3)
        decoder.sweep_group(4)
        self.assertTrue(decoder.consistent())
        self.assertEqual(decoder.groups[3][17], 0)
        self.assertEqual(decoder.groups[4][90], 0)
        self.assertEqual(decoder.stats["fixes"], 1)
        self.assertEqual(int(decoder.blocks[3][17, 90]), int(link.Transmission(7, 1).blocks[3][17, 90]))

    def test_retired_group_update_dropped(self):
        # period 6: group 1 has retired, a column fix in group 2 keeps its bit flip
        decoder = clean_decoder(7)
        receive_error(decoder, 1, 9, 33)
        self.assertEqual(decoder.groups[2][33], H[9])
        decoder.sweep_group(2)
        self.assertEqual(decoder.stats["dropped"], 1)
        self.assertEqual(int(decoder.blocks[1].sum()), int(link.Transmission(7, 1).blocks[1].sum()))

    def test_outer_decoding_switched_on_late(self):
        # the groups keep their syndromes while decoding is off, and the first period decodes them
        transmission = link.Transmission(8, 1)
        decoder = WindowDecoder(first_period=6)
        for n, block in enumerate(transmission.blocks):
            received = block.copy()
            if n == 3:
                received[17, 90] ^= 1
            decoder.push(received)
            self.assertEqual(decoder.stats["fixes"], 0 if n < 6 else 1)
            self.assertTrue(decoder.consistent())
        self.assertTrue((decoder.blocks[3] == transmission.blocks[3]).all())

    def test_outer_decoding_paused(self):
        # paused in period 6 before group 5 joins, on again in period 8: block 5 waits for period 8
        transmission = link.Transmission(9, 1)
        decoder = WindowDecoder(first_period=6, pause=(6, 8))
        for n, block in enumerate(transmission.blocks):
            received = block.copy()
            if n == 3:
                received[17, 90] ^= 1
            if n == 5:
                received[40, 12] ^= 1
            decoder.push(received)
            self.assertEqual(decoder.stats["fixes"], 0 if n < 6 else 1 if n < 8 else 2)
            self.assertTrue(decoder.consistent())
        self.assertTrue((decoder.blocks[3] == transmission.blocks[3]).all())
        self.assertTrue((decoder.blocks[5] == transmission.blocks[5]).all())

    def test_outer_decoding_in_chosen_periods(self):
        # only period 8 decodes: block 3 is fixed through group 4, and block 1, whose groups retire
        # before period 8, leaves with its error
        transmission = link.Transmission(10, 1)
        decoder = WindowDecoder(periods={8})
        outputs = {}
        for n, block in enumerate(transmission.blocks):
            received = block.copy()
            if n == 1:
                received[60, 7] ^= 1
            if n == 3:
                received[17, 90] ^= 1
            outputs.update(decoder.push(received))
            self.assertEqual(decoder.stats["fixes"], 0 if n < 8 else 1)
            self.assertTrue(decoder.consistent())
        wrong = np.flatnonzero(outputs[1] != transmission.payload[1].reshape(-1))
        self.assertEqual(list(wrong), [60 * 228 + 7])
        self.assertTrue((outputs[3] == transmission.payload[3].reshape(-1)).all())

    def test_noisy_run_stays_consistent(self):
        transmission = link.Transmission(9, 3)
        decoder = WindowDecoder()
        for nibbles in transmission.llrs(0.009):
            hard = (nibbles >> 3).astype(np.uint8)
            decoder.push(hard[:, :119].reshape(-1)[: 256 * 256].reshape(256, 256))
            self.assertTrue(decoder.consistent())
        self.assertGreater(decoder.stats["fixes_3"], 0)
        self.assertGreater(decoder.stats["bank_updates"], 0)
        self.assertGreater(decoder.stats["dropped"], 0)


class StaircaseTest(unittest.TestCase):
    def test_every_codeword_is_valid(self):
        transmission = link.Transmission(3, 4)
        previous = np.zeros((256, 256), dtype=np.uint8)
        for block, payload in zip(transmission.blocks, transmission.payload):
            self.assertTrue((staircase.group_syndromes(previous, block) == 0).all())
            self.assertTrue((block[:, :228] == payload).all())
            previous = block

    def test_syndromes_match_positions(self):
        rng = np.random.default_rng(6)
        block = rng.integers(0, 2, (256, 256), dtype=np.uint8)
        r, c = 77, 201
        self.assertEqual(staircase.row_syndromes(block)[r], outer.word_syndrome(256 + j for j in np.nonzero(block[r])[0]))
        self.assertEqual(staircase.column_syndromes(block)[c], outer.word_syndrome(np.nonzero(block[:, c])[0]))
