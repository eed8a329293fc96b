import random
import unittest

import registers
from registers import (CONTROL, FRAMES, ID, INNER_FAILS, MALFORMED, OUTER_FIXES, READ, SCRATCH, STALE_DROPS,
                       UNMAPPED, WRITE, Registers)


def run(model, words, events=None, cycles=4):
    # one word a cycle, then idle cycles; events maps a cycle number to counter addresses
    events = events or {}
    responses = []
    for n in range(len(words) + cycles):
        response = model.cycle(words[n] if n < len(words) else None, events.get(n, ()))
        if response is not None:
            responses.append((n, response))
    return responses


def count(model, address, cycles):
    for _ in range(cycles):
        model.cycle(None, (address,))


class RegisterTest(unittest.TestCase):
    def test_id_by_revision(self):
        for revision, value in ((1, 0x4B460001), (2, 0x4B460002)):
            [(_, words)] = run(Registers(revision), registers.read(ID))
            self.assertEqual(words, [0x81000000, value])

    def test_read_executes_in_the_next_cycle(self):
        # the word goes in cycle 0, so the read sees the events of cycles up to 0 and executes in 1
        for revision in (1, 2):
            model = Registers(revision)
            [(cycle, words)] = run(model, registers.read(FRAMES), {0: (FRAMES,), 1: (FRAMES,)})
            self.assertEqual(cycle, 1)
            self.assertEqual(words[1], 1)

    def test_read_clears_in_revision_2_only(self):
        for revision, second in ((1, 3), (2, 0)):
            model = Registers(revision)
            count(model, FRAMES, 3)
            responses = run(model, registers.read(FRAMES) + registers.read(FRAMES))
            self.assertEqual([words[1] for _, words in responses], [3, second])

    def test_event_in_the_execute_cycle_of_a_read(self):
        # revision 2 keeps it as the new value, revision 1 adds it to the old one
        for revision, values in ((1, [2, 3]), (2, [2, 1])):
            model = Registers(revision)
            count(model, INNER_FAILS, 2)
            first = run(model, registers.read(INNER_FAILS), {1: (INNER_FAILS,)}, 1)
            second = run(model, registers.read(INNER_FAILS))
            self.assertEqual([first[0][1][1], second[0][1][1]], values)

    def test_event_in_the_execute_cycle_of_a_write(self):
        for revision in (1, 2):
            model = Registers(revision)
            count(model, STALE_DROPS, 5)
            run(model, registers.write(STALE_DROPS, 0x1234), {2: (STALE_DROPS,)}, 1)
            self.assertEqual(model.counters[STALE_DROPS], 0)
            model.cycle(None, (STALE_DROPS,))
            self.assertEqual(model.counters[STALE_DROPS], 1)

    def test_reads_in_a_row_lose_nothing(self):
        generator = random.Random(7)
        model = Registers(2)
        total = 0
        read_sum = 0
        pending = []
        for n in range(4000):
            events = (OUTER_FIXES,) if generator.random() < 0.4 else ()
            total += len(events)
            word = None
            if not pending and generator.random() < 0.5:
                pending = registers.read(OUTER_FIXES)
            if pending:
                word = pending.pop(0)
            response = model.cycle(word, events)
            if response is not None:
                read_sum += response[1]
        self.assertEqual(read_sum + model.counters[OUTER_FIXES], total)
        self.assertGreater(read_sum, 0)

    def test_other_reads_have_no_side_effect(self):
        model = Registers(2)
        count(model, FRAMES, 4)
        run(model, registers.read(ID) + registers.read(CONTROL) + registers.read(SCRATCH) + registers.read(0x20))
        self.assertEqual(model.counters[FRAMES], 4)

    def test_abandoned_read(self):
        model = Registers(2)
        count(model, FRAMES, 2)
        words = [(True, False, (READ << 24) | FRAMES)] + registers.read(SCRATCH)
        [(_, response)] = run(model, words)
        self.assertEqual(response, [0x81000000 | SCRATCH, 0])
        self.assertEqual(model.counters[FRAMES], 2)

    def test_read_with_extra_words(self):
        model = Registers(2)
        count(model, FRAMES, 2)
        words = [(True, False, (READ << 24) | FRAMES), (False, False, 1), (False, True, 2)]
        [(_, response)] = run(model, words)
        self.assertEqual(response, [0x81000000 | MALFORMED | FRAMES, 2])
        self.assertEqual(model.counters[FRAMES], 0)

    def test_write_rules(self):
        model = Registers(2)
        responses = run(model, registers.write(CONTROL, 0xFFFFFFFE) + registers.write(SCRATCH, 0xA5A5) +
                        registers.write(ID, 0) + registers.write(0x08, 1) +
                        [(True, True, (WRITE << 24) | SCRATCH)] +
                        [(True, False, (WRITE << 24) | SCRATCH), (False, False, 0x77), (False, True, 0x88)])
        self.assertEqual([words for _, words in responses], [
            [0x82000000 | CONTROL], [0x82000000 | SCRATCH], [0x82000000 | UNMAPPED | ID], [0x82000000 | UNMAPPED | 0x08],
            [0x82000000 | MALFORMED | SCRATCH], [0x82000000 | MALFORMED | SCRATCH]])
        self.assertEqual((model.control, model.scratch), (0, 0x77))

    def test_requests_that_neither_read_nor_write(self):
        # unknown opcodes, one with a data word, and a write header with last leave a counter as it is
        model = Registers(2)
        count(model, INNER_FAILS, 3)
        words = [(True, True, 0x00000000 | INNER_FAILS), (True, True, 0xFF000000 | INNER_FAILS),
                 (True, False, 0x03000000 | INNER_FAILS), (False, True, 0xFFFFFFFF),
                 (True, True, (WRITE << 24) | INNER_FAILS)]
        responses = run(model, words)
        self.assertEqual([words for _, words in responses], [
            [0x80000000 | MALFORMED | INNER_FAILS], [0xFF000000 | MALFORMED | INNER_FAILS],
            [0x83000000 | MALFORMED | INNER_FAILS], [0x82000000 | MALFORMED | INNER_FAILS]])
        self.assertEqual(model.counters[INNER_FAILS], 3)

    def test_unknown_opcode_and_unmapped_read(self):
        model = Registers(1)
        responses = run(model, [(True, True, 0x03000000 | SCRATCH)] + registers.read(0x3F))
        self.assertEqual([words for _, words in responses], [[0x83000000 | MALFORMED | SCRATCH],
                                                              [0x81000000 | UNMAPPED | 0x3F, 0]])

    def test_words_outside_a_packet(self):
        model = Registers(2)
        self.assertEqual(run(model, [(False, True, (READ << 24) | ID), (False, False, 0)]), [])

    def test_reset(self):
        model = Registers(2)
        run(model, registers.write(CONTROL, 0) + registers.write(SCRATCH, 5))
        count(model, FRAMES, 3)
        model.take(True, False, (WRITE << 24) | SCRATCH)
        model.reset()
        self.assertEqual((model.control, model.scratch, model.counters[FRAMES]), (1, 0, 0))
        self.assertEqual(run(model, [(False, True, 9)]), [])

    def test_counters_wrap(self):
        model = Registers(2)
        model.counters[FRAMES] = 0xFFFFFFFF
        model.cycle(None, (FRAMES,))
        self.assertEqual(model.counters[FRAMES], 0)


if __name__ == "__main__":
    unittest.main()
