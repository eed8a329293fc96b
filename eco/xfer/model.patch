--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -42,6 +42,10 @@
 # lone errors on the diagonal below row 0 of the resume case, and its first band row
 RESUME_ERRORS = 8
 RESUME_BAND = 20
+DENSE_SEED = 9
+# outer errors in each block of the dense case, and the most that a component codeword may hold
+DENSE_ERRORS = (300, 384)
+DENSE_LIMIT = 3
 
 HERE = os.path.dirname(os.path.abspath(__file__))
 CASES = os.path.join(HERE, "..", "tests", "cases")
@@ -804,6 +808,69 @@
     return transmission, patches
 
 
+def build_dense(frames=16):
+    # Errors are placed in the staircase blocks before the inner encoder, so every inner codeword
+    # is sent as a codeword. They sit three to a row in rows 128 to 255 and columns 0 to 127, so a
+    # component codeword takes at most three, all from one of its blocks. The decoders reach these
+    # rows late in a sweep, which leaves many of them to the next period's transfer, and their
+    # crossing updates then name words that the transfer writes early.
+    transmission = link.Transmission(frames, DENSE_SEED)
+    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([DENSE_SEED, 1])))
+    half = ROWS // 2
+    nibbles = []
+    errors = []
+    for block in transmission.blocks:
+        count = int(generator.integers(DENSE_ERRORS[0], DENSE_ERRORS[1] + 1))
+        columns = np.zeros(half, dtype=np.int64)
+        chosen = set()
+        for r in generator.permutation(np.arange(half, ROWS)):
+            # least used columns first, so that no column takes a fourth error
+            order = np.lexsort((generator.random(half), columns))
+            for c in order[: min(DENSE_LIMIT, count - len(chosen))]:
+                chosen.add((int(r), int(c)))
+                columns[c] += 1
+        errors.append(chosen)
+
+        # every bit at a random reliability, the hard decisions exact
+        received = block.copy()
+        for r, c in chosen:
+            received[r, c] ^= 1
+        codewords = frame.codewords_of(received)
+        reliability = generator.integers(0, 8, size=codewords.shape, dtype=np.uint8)
+        nibbles.append((codewords << 3) | reliability)
+    return transmission, nibbles, errors
+
+
+def check_dense(transmission, nibbles, errors, test_patterns):
+    # the errors as the stream carries them, after an inner decoder that must change nothing
+    found = []
+    for k, frame_nibbles in enumerate(nibbles):
+        hard, reliability = frame.split(frame_nibbles)
+        decoded, failed = inner.decode(hard, reliability, test_patterns)
+        assert not failed.any() and (decoded == hard).all()
+        assert not inner.syndromes(hard).any()
+        wrong = frame.block_of(hard[:, : inner.INFO_BITS]) != transmission.blocks[k]
+        assert {(int(r), int(c)) for r, c in np.argwhere(wrong)} == errors[k]
+        found.append(wrong.astype(np.int64))
+    counts = [int(w.sum()) for w in found]
+    assert all(DENSE_ERRORS[0] <= n <= DENSE_ERRORS[1] for n in counts)
+
+    # flipped bits in codeword r of group i: column r of block i-1 and row r of block i
+    worst = 0
+    for i in range(1, len(found)):
+        per_codeword = found[i - 1].sum(axis=0) + found[i].sum(axis=1)
+        worst = max(worst, int(per_codeword.max()))
+    assert worst <= DENSE_LIMIT
+
+    # every order of decoding gives back the sent payload
+    for sweeps, newest in ((1, False), (2, False), (3, True)):
+        outputs, inner_fails, decoder = link.receive(nibbles, test_patterns, sweeps, newest)
+        assert inner_fails == 0 and decoder.stats["failures"] == 0
+        for k, payload in outputs.items():
+            assert (payload == transmission.payload[k].reshape(-1)).all()
+    print("dense          errors a block %d to %d, at most %d in a component codeword" % (min(counts), max(counts), worst))
+
+
 # meta words 5 and 6 when the count depends on the order of decoding
 ANY_COUNT = 0xFFFFFFFF
 
@@ -907,50 +974,73 @@
     return residual
 
 
+CASE_NAMES = ("workload", "clean", "overload", "directed", "chase", "patches", "resume", "queued", "dense")
+
+
 def main():
     parser = argparse.ArgumentParser(description="write the testbench cases to tests/cases, with the failed codewords of "
                                                  "each case that has any")
     parser.add_argument("--test-patterns", type=int, choices=(8, 16, 32), default=8)
     parser.add_argument("--out", default=CASES)
+    parser.add_argument("--cases", help="cases to write, with commas between them (default: all); workload "
+                                        "also writes the workload for the other planned pattern count")
     args = parser.parse_args()
+    wanted = args.cases.split(",") if args.cases else CASE_NAMES
+    unknown = [name for name in wanted if name not in CASE_NAMES]
+    if unknown:
+        parser.error("no case named %s" % ", ".join(unknown))
     os.makedirs(args.out, exist_ok=True)
     patterns = args.test_patterns
 
-    transmission = link.Transmission(13, WORKLOAD_SEED)
-    assert generate(args.out, "workload", transmission, transmission.llrs(workload_ber(patterns)), patterns) == 0
-    for other in (8, 16):
-        if other != patterns:
-            name = "workload_tp%d" % other
-            assert generate(args.out, name, transmission, transmission.llrs(workload_ber(other)), other) == 0
-
-    transmission = link.Transmission(10, CLEAN_SEED)
-    assert generate(args.out, "clean", transmission, transmission.llrs(0), patterns) == 0
-
-    transmission = link.Transmission(10, OVERLOAD_SEED)
-    assert generate(args.out, "overload", transmission, transmission.llrs(OVERLOAD_BER), patterns) > 0
-
-    transmission, directed = build_directed()
-    for count in (8, 16, 32):
-        check_directed(transmission, directed, count)
-    assert generate(args.out, "directed", transmission, directed.nibbles, patterns) == 0
-
-    transmission, words = build_chase(patterns)
-    check_chase(transmission, words, patterns)
-    assert generate(args.out, "chase", transmission, words.nibbles, patterns, False, (0, 0), True) == 0
-
-    transmission, patches = build_patches()
-    check_patches(transmission, patches, patterns)
-    assert generate(args.out, "patches", transmission, patches.nibbles, patterns, True, (patches.results, 0), True) == 0
-
-    transmission, resume = build_resume()
-    check_queued(transmission, resume, patterns, RESUME_PERIOD)
-    assert generate(args.out, "resume", transmission, resume.nibbles, patterns, True, (resume.results, ANY_COUNT), True,
-                    RESUME_PERIOD) == 0
-
-    transmission, queued = build_queued()
-    check_queued(transmission, queued, patterns, QUEUED_PERIOD, QUEUED_PAUSE)
-    assert generate(args.out, "queued", transmission, queued.nibbles, patterns, True, (queued.results, ANY_COUNT), True,
-                    QUEUED_PERIOD, QUEUED_PAUSE) == 0
+    if "workload" in wanted:
+        transmission = link.Transmission(13, WORKLOAD_SEED)
+        assert generate(args.out, "workload", transmission, transmission.llrs(workload_ber(patterns)), patterns) == 0
+        for other in (8, 16):
+            if other != patterns:
+                name = "workload_tp%d" % other
+                assert generate(args.out, name, transmission, transmission.llrs(workload_ber(other)), other) == 0
+
+    if "clean" in wanted:
+        transmission = link.Transmission(10, CLEAN_SEED)
+        assert generate(args.out, "clean", transmission, transmission.llrs(0), patterns) == 0
+
+    if "overload" in wanted:
+        transmission = link.Transmission(10, OVERLOAD_SEED)
+        assert generate(args.out, "overload", transmission, transmission.llrs(OVERLOAD_BER), patterns) > 0
+
+    if "directed" in wanted:
+        transmission, directed = build_directed()
+        for count in (8, 16, 32):
+            check_directed(transmission, directed, count)
+        assert generate(args.out, "directed", transmission, directed.nibbles, patterns) == 0
+
+    if "chase" in wanted:
+        transmission, words = build_chase(patterns)
+        check_chase(transmission, words, patterns)
+        assert generate(args.out, "chase", transmission, words.nibbles, patterns, False, (0, 0), True) == 0
+
+    if "patches" in wanted:
+        transmission, patches = build_patches()
+        check_patches(transmission, patches, patterns)
+        assert generate(args.out, "patches", transmission, patches.nibbles, patterns, True, (patches.results, 0), True) == 0
+
+    if "resume" in wanted:
+        transmission, resume = build_resume()
+        check_queued(transmission, resume, patterns, RESUME_PERIOD)
+        assert generate(args.out, "resume", transmission, resume.nibbles, patterns, True, (resume.results, ANY_COUNT),
+                        True, RESUME_PERIOD) == 0
+
+    if "queued" in wanted:
+        transmission, queued = build_queued()
+        check_queued(transmission, queued, patterns, QUEUED_PERIOD, QUEUED_PAUSE)
+        assert generate(args.out, "queued", transmission, queued.nibbles, patterns, True, (queued.results, ANY_COUNT),
+                        True, QUEUED_PERIOD, QUEUED_PAUSE) == 0
+
+    # the fix count depends on which of its two codewords fixes each error
+    if "dense" in wanted:
+        transmission, nibbles, errors = build_dense()
+        check_dense(transmission, nibbles, errors, patterns)
+        assert generate(args.out, "dense", transmission, nibbles, patterns) == 0
 
 
 if __name__ == "__main__":
