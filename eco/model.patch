--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -821,6 +821,16 @@
     return outputs, inner_fails
 
 
+def failed_codewords(frames_nibbles, test_patterns):
+    # 551 f + k for each codeword k of frame f without a chase candidate, in stream order
+    failed = []
+    for f, nibbles in enumerate(frames_nibbles):
+        hard, reliability = frame.split(nibbles)
+        _, flags = inner.decode(hard, reliability, test_patterns)
+        failed += [frame.CODEWORDS * f + int(k) for k in np.flatnonzero(flags)]
+    return failed
+
+
 def model_outputs(frames_nibbles, test_patterns, outer_enable, first_period=0, pause=None):
     if outer_enable:
         outputs, inner_fails, _ = link.receive(frames_nibbles, test_patterns, first_period=first_period, pause=pause)
@@ -828,18 +838,31 @@
     return inner_outputs(frames_nibbles, test_patterns)
 
 
-def write_case(folder, name, frames_nibbles, expected, meta):
+def write_case(folder, name, frames_nibbles, expected, meta, failed=()):
     lines = []
     for nibbles in frames_nibbles:
         lines += frame.beat_lines(frame.beats_of(nibbles))
     payload = []
     for k in sorted(expected):
         payload += frame.payload_lines(expected[k])
-    for suffix, content in (("llr", lines), ("pay", payload), ("meta", ["%08x" % v for v in meta])):
+    files = [("llr", lines), ("pay", payload), ("meta", ["%08x" % v for v in meta])]
+
+    # the failed codewords, for cases that have any
+    if failed:
+        files.append(("fails", ["%08x" % v for v in failed]))
+    for suffix, content in files:
         with open(os.path.join(folder, "%s.%s.hex" % (name, suffix)), "w") as out:
             out.write("\n".join(content) + "\n")
 
 
+def read_fails(folder, name):
+    path = os.path.join(folder, name + ".fails.hex")
+    if not os.path.exists(path):
+        return []
+    with open(path) as stream:
+        return [int(line, 16) for line in stream]
+
+
 def read_case(folder, name):
     with open(os.path.join(folder, name + ".llr.hex")) as stream:
         frames_nibbles = [frame.nibbles_of(f) for f in frame.parse_beat_lines(stream)]
@@ -856,6 +879,7 @@
     outputs, inner_fails = model_outputs(frames_nibbles, test_patterns, outer_enable, first_period, pause)
     assert meta[0] == len(frames_nibbles) and meta[1] == len(outputs) and meta[3] == test_patterns
     assert meta[2] == inner_fails
+    assert read_fails(folder, name) == failed_codewords(frames_nibbles, test_patterns)
     assert len(payload) == meta[1] * 912
     decoded = []
     for k in sorted(outputs):
@@ -874,7 +898,9 @@
     else:
         expected = {k: transmission.payload[k].reshape(-1) for k in outputs}
     meta = [len(frames_nibbles), len(outputs), inner_fails, test_patterns, link.bit_errors(transmission, frames_nibbles)]
-    write_case(folder, name, frames_nibbles, expected, meta + list(counts))
+    failed = failed_codewords(frames_nibbles, test_patterns)
+    assert len(failed) == inner_fails
+    write_case(folder, name, frames_nibbles, expected, meta + list(counts), failed)
     residual, meta = decode_case(folder, name, test_patterns, outer_enable, first_period, pause)
     sizes = sum(os.path.getsize(os.path.join(folder, "%s.%s.hex" % (name, s))) for s in ("llr", "pay", "meta"))
     print("%-14s frames %2d blocks %d inner fails %5d patterns %2d bit errors %6d (%.6f) residual %6d, %d bytes" % (name, meta[0], meta[1], meta[2], meta[3], meta[4], meta[4] / (meta[0] * 551 * 128), residual, sizes))
@@ -882,7 +908,8 @@
 
 
 def main():
-    parser = argparse.ArgumentParser(description="write the testbench cases to tests/cases")
+    parser = argparse.ArgumentParser(description="write the testbench cases to tests/cases, with the failed codewords of "
+                                                 "each case that has any")
     parser.add_argument("--test-patterns", type=int, choices=(8, 16, 32), default=8)
     parser.add_argument("--out", default=CASES)
     args = parser.parse_args()
--- /dev/null
+++ b/model/registers.py
@@ -0,0 +1,117 @@
+READ = 0x01
+WRITE = 0x02
+RESPONSE = 0x80
+
+ID = 0x00
+CONTROL = 0x01
+FRAMES = 0x02
+FRAME_ERRORS = 0x03
+INNER_FAILS = 0x04
+OUTER_FIXES = 0x05
+STALE_DROPS = 0x06
+SCRATCH = 0x07
+COUNTERS = (FRAMES, FRAME_ERRORS, INNER_FAILS, OUTER_FIXES, STALE_DROPS)
+
+ID_VALUE = {1: 0x4B460001, 2: 0x4B460002}
+CONTROL_RESET = 0x00000001
+MASK = 0xFFFFFFFF
+
+MALFORMED = 1 << 9
+UNMAPPED = 1 << 8
+
+
+class Registers:
+    # One cycle a call. A request whose last word is transferred in cycle T executes in T + 1, so
+    # a read returns the counters with the events up to T. Revision 1 clears a counter by a write
+    # alone. Revision 2 also clears it by a read, which keeps the event of its own cycle as the
+    # first count of the new value, while a clearing write drops that event in both.
+    def __init__(self, revision):
+        assert revision in ID_VALUE
+        self.revision = revision
+        self.reset()
+
+    def reset(self):
+        self.control = CONTROL_RESET
+        self.scratch = 0
+        self.counters = {address: 0 for address in COUNTERS}
+        self.packet = None
+        self.complete = None
+
+    def value(self, address):
+        if address == ID:
+            return ID_VALUE[self.revision]
+        if address == CONTROL:
+            return self.control
+        if address == SCRATCH:
+            return self.scratch
+        return self.counters.get(address, 0)
+
+    def cycle(self, word=None, events=()):
+        # word is (sop, last, data) when one is transferred in this cycle; events are the counter
+        # addresses with an event in this cycle. Returns the response of the request that executes
+        # in this cycle, as a list of words, or None.
+        response = None
+        cleared = set()
+        if self.complete is not None:
+            response, cleared = self.execute(*self.complete)
+            self.complete = None
+        for address in COUNTERS:
+            if address in cleared:
+                self.counters[address] = int(address in events and cleared[address] == READ)
+            elif address in events:
+                self.counters[address] = (self.counters[address] + 1) & MASK
+        if word is not None:
+            self.take(*word)
+        return response
+
+    def take(self, sop, last, data):
+        # a new sop abandons the packet in progress, and words outside a packet are dropped
+        if sop:
+            self.packet = [data]
+        elif self.packet is not None:
+            self.packet.append(data)
+        else:
+            return
+        if last:
+            self.complete = (self.packet[0], self.packet[1:])
+            self.packet = None
+
+    def execute(self, header, rest):
+        opcode = header >> 24
+        address = header & 0xFF
+        mapped = address <= SCRATCH
+        status = 0
+        cleared = {}
+        words = []
+        if opcode == READ:
+            status |= 0 if mapped else UNMAPPED
+            status |= MALFORMED if rest else 0
+            words = [self.value(address) if mapped else 0]
+            if self.revision == 2 and address in COUNTERS:
+                cleared[address] = READ
+        elif opcode == WRITE:
+            writable = mapped and address != ID
+            status |= 0 if writable else UNMAPPED
+            status |= MALFORMED if len(rest) != 1 else 0
+            if rest and writable:
+                self.write(address, rest[0])
+                if address in COUNTERS:
+                    cleared[address] = WRITE
+        else:
+            status |= MALFORMED
+        head = ((RESPONSE | opcode) << 24) | status | address
+        return [head] + words, cleared
+
+    def write(self, address, data):
+        if address == CONTROL:
+            self.control = data & 1
+        elif address == SCRATCH:
+            self.scratch = data & MASK
+
+
+def read(address):
+    return [(True, True, (READ << 24) | address)]
+
+
+def write(address, data):
+    return [(True, False, (WRITE << 24) | address), (False, True, data)]
--- /dev/null
+++ b/model/test_registers.py
@@ -0,0 +1,157 @@
+import random
+import unittest
+
+import registers
+from registers import (CONTROL, FRAMES, ID, INNER_FAILS, MALFORMED, OUTER_FIXES, READ, SCRATCH, STALE_DROPS,
+                       UNMAPPED, WRITE, Registers)
+
+
+def run(model, words, events=None, cycles=4):
+    # one word a cycle, then idle cycles; events maps a cycle number to counter addresses
+    events = events or {}
+    responses = []
+    for n in range(len(words) + cycles):
+        response = model.cycle(words[n] if n < len(words) else None, events.get(n, ()))
+        if response is not None:
+            responses.append((n, response))
+    return responses
+
+
+def count(model, address, cycles):
+    for _ in range(cycles):
+        model.cycle(None, (address,))
+
+
+class RegisterTest(unittest.TestCase):
+    def test_id_by_revision(self):
+        for revision, value in ((1, 0x4B460001), (2, 0x4B460002)):
+            [(_, words)] = run(Registers(revision), registers.read(ID))
+            self.assertEqual(words, [0x81000000, value])
+
+    def test_read_executes_in_the_next_cycle(self):
+        # the word goes in cycle 0, so the read sees the events of cycles up to 0 and executes in 1
+        for revision in (1, 2):
+            model = Registers(revision)
+            [(cycle, words)] = run(model, registers.read(FRAMES), {0: (FRAMES,), 1: (FRAMES,)})
+            self.assertEqual(cycle, 1)
+            self.assertEqual(words[1], 1)
+
+    def test_read_clears_in_revision_2_only(self):
+        for revision, second in ((1, 3), (2, 0)):
+            model = Registers(revision)
+            count(model, FRAMES, 3)
+            responses = run(model, registers.read(FRAMES) + registers.read(FRAMES))
+            self.assertEqual([words[1] for _, words in responses], [3, second])
+
+    def test_event_in_the_execute_cycle_of_a_read(self):
+        # revision 2 keeps it as the new value, revision 1 adds it to the old one
+        for revision, values in ((1, [2, 3]), (2, [2, 1])):
+            model = Registers(revision)
+            count(model, INNER_FAILS, 2)
+            first = run(model, registers.read(INNER_FAILS), {1: (INNER_FAILS,)}, 1)
+            second = run(model, registers.read(INNER_FAILS))
+            self.assertEqual([first[0][1][1], second[0][1][1]], values)
+
+    def test_event_in_the_execute_cycle_of_a_write(self):
+        for revision in (1, 2):
+            model = Registers(revision)
+            count(model, STALE_DROPS, 5)
+            run(model, registers.write(STALE_DROPS, 0x1234), {2: (STALE_DROPS,)}, 1)
+            self.assertEqual(model.counters[STALE_DROPS], 0)
+            model.cycle(None, (STALE_DROPS,))
+            self.assertEqual(model.counters[STALE_DROPS], 1)
+
+    def test_reads_in_a_row_lose_nothing(self):
+        generator = random.Random(7)
+        model = Registers(2)
+        total = 0
+        read_sum = 0
+        pending = []
+        for n in range(4000):
+            events = (OUTER_FIXES,) if generator.random() < 0.4 else ()
+            total += len(events)
+            word = None
+            if not pending and generator.random() < 0.5:
+                pending = registers.read(OUTER_FIXES)
+            if pending:
+                word = pending.pop(0)
+            response = model.cycle(word, events)
+            if response is not None:
+                read_sum += response[1]
+        self.assertEqual(read_sum + model.counters[OUTER_FIXES], total)
+        self.assertGreater(read_sum, 0)
+
+    def test_other_reads_have_no_side_effect(self):
+        model = Registers(2)
+        count(model, FRAMES, 4)
+        run(model, registers.read(ID) + registers.read(CONTROL) + registers.read(SCRATCH) + registers.read(0x20))
+        self.assertEqual(model.counters[FRAMES], 4)
+
+    def test_abandoned_read(self):
+        model = Registers(2)
+        count(model, FRAMES, 2)
+        words = [(True, False, (READ << 24) | FRAMES)] + registers.read(SCRATCH)
+        [(_, response)] = run(model, words)
+        self.assertEqual(response, [0x81000000 | SCRATCH, 0])
+        self.assertEqual(model.counters[FRAMES], 2)
+
+    def test_read_with_extra_words(self):
+        model = Registers(2)
+        count(model, FRAMES, 2)
+        words = [(True, False, (READ << 24) | FRAMES), (False, False, 1), (False, True, 2)]
+        [(_, response)] = run(model, words)
+        self.assertEqual(response, [0x81000000 | MALFORMED | FRAMES, 2])
+        self.assertEqual(model.counters[FRAMES], 0)
+
+    def test_write_rules(self):
+        model = Registers(2)
+        responses = run(model, registers.write(CONTROL, 0xFFFFFFFE) + registers.write(SCRATCH, 0xA5A5) +
+                        registers.write(ID, 0) + registers.write(0x08, 1) +
+                        [(True, True, (WRITE << 24) | SCRATCH)] +
+                        [(True, False, (WRITE << 24) | SCRATCH), (False, False, 0x77), (False, True, 0x88)])
+        self.assertEqual([words for _, words in responses], [
+            [0x82000000 | CONTROL], [0x82000000 | SCRATCH], [0x82000000 | UNMAPPED | ID], [0x82000000 | UNMAPPED | 0x08],
+            [0x82000000 | MALFORMED | SCRATCH], [0x82000000 | MALFORMED | SCRATCH]])
+        self.assertEqual((model.control, model.scratch), (0, 0x77))
+
+    def test_requests_that_neither_read_nor_write(self):
+        # unknown opcodes, one with a data word, and a write header with last leave a counter as it is
+        model = Registers(2)
+        count(model, INNER_FAILS, 3)
+        words = [(True, True, 0x00000000 | INNER_FAILS), (True, True, 0xFF000000 | INNER_FAILS),
+                 (True, False, 0x03000000 | INNER_FAILS), (False, True, 0xFFFFFFFF),
+                 (True, True, (WRITE << 24) | INNER_FAILS)]
+        responses = run(model, words)
+        self.assertEqual([words for _, words in responses], [
+            [0x80000000 | MALFORMED | INNER_FAILS], [0xFF000000 | MALFORMED | INNER_FAILS],
+            [0x83000000 | MALFORMED | INNER_FAILS], [0x82000000 | MALFORMED | INNER_FAILS]])
+        self.assertEqual(model.counters[INNER_FAILS], 3)
+
+    def test_unknown_opcode_and_unmapped_read(self):
+        model = Registers(1)
+        responses = run(model, [(True, True, 0x03000000 | SCRATCH)] + registers.read(0x3F))
+        self.assertEqual([words for _, words in responses], [[0x83000000 | MALFORMED | SCRATCH],
+                                                              [0x81000000 | UNMAPPED | 0x3F, 0]])
+
+    def test_words_outside_a_packet(self):
+        model = Registers(2)
+        self.assertEqual(run(model, [(False, True, (READ << 24) | ID), (False, False, 0)]), [])
+
+    def test_reset(self):
+        model = Registers(2)
+        run(model, registers.write(CONTROL, 0) + registers.write(SCRATCH, 5))
+        count(model, FRAMES, 3)
+        model.take(True, False, (WRITE << 24) | SCRATCH)
+        model.reset()
+        self.assertEqual((model.control, model.scratch, model.counters[FRAMES]), (1, 0, 0))
+        self.assertEqual(run(model, [(False, True, 9)]), [])
+
+    def test_counters_wrap(self):
+        model = Registers(2)
+        model.counters[FRAMES] = 0xFFFFFFFF
+        model.cycle(None, (FRAMES,))
+        self.assertEqual(model.counters[FRAMES], 0)
+
+
+if __name__ == "__main__":
+    unittest.main()
