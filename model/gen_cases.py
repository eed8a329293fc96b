import argparse
import itertools
import os

import numpy as np

import frame
import inner
import link
import outer
import staircase
from staircase import ROWS, PAYLOAD_COLUMNS
from window import WindowDecoder

# lowest first failure over seeds 1 to 6 less one step, from find_peak.py with one sweep
PEAK_BER = {8: 0.00675, 16: 0.0095, 32: 0.00955}
MARGIN = 0.95
WORKLOAD_SEED = 1
OVERLOAD_BER = 0.04
OVERLOAD_SEED = 3
CLEAN_SEED = 2
DIRECTED_SEED = 4
CHASE_SEED = 5
PATCHES_SEED = 6
QUEUED_SEED = 7
# period in which the testbench sets CONTROL.OUTER_EN for the queued case
QUEUED_PERIOD = 7
# transposed triples of the queued case: first columns, and how far below them lies the row that
# decoder 0 reads while their update waits, in the schedule of the frozen RTL
MIRRORED_COLUMNS = [23, 49, 75, 101, 127, 153, 181, 205]
MIRRORED_OFFSET = [8, 7, 6, 5, 4, 3, 3, 3]
# periods of the queued case in which the testbench clears CONTROL.OUTER_EN and sets it again
QUEUED_PAUSE = (7, 9)
# triples of block 6, decoded after the pause with decoder 1 two words ahead: lone columns past each
# first row, transposed triples' first columns, and lone rows past those, in the same schedule
RESUMED_LONE_OFFSET = [19 + j for j in range(8)]
RESUMED_MIRRORED_COLUMNS = [23, 49, 75, 101, 128, 153, 183, 205]
RESUMED_MIRRORED_OFFSET = [6, 5, 4, 3, 2, 2, 1, 3]
RESUME_SEED = 8
# period in which the testbench sets CONTROL.OUTER_EN for the resume case
RESUME_PERIOD = 7
# lone errors on the diagonal below row 0 of the resume case, and its first band row
RESUME_ERRORS = 8
RESUME_BAND = 20
DENSE_SEED = 9
# outer errors in each block of the dense case, and the most that a component codeword may hold
DENSE_ERRORS = (300, 384)
DENSE_LIMIT = 3
TOGGLE_SEED = 10
TOGGLE_FRAMES = 32
# Flipped bits of each toggle block, all in one half of its rows and columns, as (rows, columns): each row
# takes four and each column three. Blocks 4k+1 and 4k+2 take the heavy pattern. Their column codewords lie
# in groups 4k+2 and 4k+3, one on each decoder, which are first read when outer decoding comes back on in
# period 4k+4. With 96 rows and 128 columns there, the design left blocks wrong at every write position
# tried, since decoding is on for two periods in four and a result dropped at a boundary is not always
# read again before its group retires.
TOGGLE_HEAVY = (48, 64)
TOGGLE_LIGHT = (12, 16)
TOGGLE_HEAVY_BLOCKS = (1, 2)
TOGGLE_ROW_ERRORS = 4
TOGGLE_COLUMN_ERRORS = 3
# frames in which the testbench writes CONTROL.OUTER_EN to 0 (2, 6, 10 and so on) and back to 1 (4, 8, 12
# and so on), 250 cycles into each
TOGGLE_FIRST = 2
TOGGLE_EVERY = 4
TOGGLE_OFF = 2
# The heavy case gives every block the full tile pattern of its half, 96 rows of four and all 128 columns of
# three, under the toggle case's writes. Decoding is then too short to correct every block, so its payload
# check lets a flipped bit leave either way.
HEAVY_SEED = 11
HEAVY_FRAMES = 32
HEAVY_SIZE = (96, 128)

HERE = os.path.dirname(os.path.abspath(__file__))
CASES = os.path.join(HERE, "..", "tests", "cases")


def workload_ber(test_patterns):
    return round(MARGIN * PEAK_BER[test_patterns], 6)


def weight(value):
    return bin(value).count("1")


class Directed:
    def __init__(self, transmission):
        self.transmission = transmission
        self.nibbles = transmission.llrs(0)
        self.owner = {}
        self.errors = set()
        self.grid_bits = set()

    @staticmethod
    def locate(row, column):
        bit = ROWS * row + column
        return bit // inner.INFO_BITS, bit % inner.INFO_BITS

    def injectable(self, block, row, column):
        codeword, j = self.locate(row, column)
        free = self.owner.get((block, codeword), "outer") == "outer"
        return free and weight(inner.COLUMNS[j]) == 3 and (block, row, column) not in self.errors

    def inject(self, block, row, column):
        # the bit and the three parity bits of its column form an inner codeword, so the
        # chase decoder's empty pattern keeps it with metric 0 and the error reaches the outer code
        assert self.injectable(block, row, column)
        codeword, j = self.locate(row, column)
        self.owner[(block, codeword)] = "outer"
        for p in [j] + [inner.INFO_BITS + i for i in range(9) if (inner.COLUMNS[j] >> i) & 1]:
            self.nibbles[block][codeword, p] ^= 8
        self.errors.add((block, row, column))

    def place(self, block, row, column, low=0, high=PAYLOAD_COLUMNS):
        for distance in range(high - low):
            for candidate in (column + distance, column - distance):
                if low <= candidate < high and self.injectable(block, row, candidate):
                    self.inject(block, row, candidate)
                    return candidate
        raise ValueError("no injectable column near %d in row %d" % (column, row))

    def shape(self, block, codeword, flipped, low, kind):
        # flipped and low map positions to reliabilities; every other position stays at 7
        assert (block, codeword) not in self.owner
        self.owner[(block, codeword)] = kind
        for p, reliability in flipped.items():
            self.nibbles[block][codeword, p] = ((self.nibbles[block][codeword, p] ^ 8) & 8) | reliability
        for p, reliability in low.items():
            self.nibbles[block][codeword, p] = (self.nibbles[block][codeword, p] & 8) | reliability

    def word(self, block, codeword):
        return frame.split(self.nibbles[block][codeword])

    def grid_word(self, block, row, pair, kind):
        codeword, j0 = self.locate(row, pair[0])
        _, j1 = self.locate(row, pair[1])
        taken = {j0, j1}
        spare = [j for j in range(inner.INFO_BITS) if j not in taken][:3]
        if kind == "odd":
            # two grid bits on the two lrps, one parity error outside every lrp set
            parity = next(p for p in range(inner.INFO_BITS, inner.LENGTH) if inner.POSITION_OF[inner.COLUMNS[j0] ^ inner.COLUMNS[j1] ^ inner.COLUMNS[p]] < 0)
            self.shape(block, codeword, {j0: 0, j1: 0, parity: 2}, {j: 1 for j in spare}, kind)
        else:
            # one parity error at 3 ties with flipping both grid bits and the other parity bit (0 + 1 + 2)
            a, z = [inner.INFO_BITS + i for i in range(9) if ((inner.COLUMNS[j0] ^ inner.COLUMNS[j1]) >> i) & 1]
            self.shape(block, codeword, {a: 3}, {j0: 0, j1: 1, z: 2}, kind)
        self.grid_bits.update({(block, row, pair[0]), (block, row, pair[1])})

    def grid(self, block, rows, pairs, kind):
        for row in rows:
            for pair in pairs:
                self.grid_word(block, row, pair, kind)


def find_grid(directed, block, kind, row_range, first_range, second_range):
    # four rows and two column pairs, each pair inside one inner codeword of every row
    def fits(row, pair):
        (k0, j0), (k1, j1) = directed.locate(row, pair[0]), directed.locate(row, pair[1])
        if k0 != k1 or (block, k0) in directed.owner:
            return False
        return kind == "odd" or weight(inner.COLUMNS[j0] ^ inner.COLUMNS[j1]) == 2

    def pairs(columns):
        return [(c, c + d) for c in columns for d in range(1, 12) if c + d in columns]

    for first in pairs(first_range):
        rows = [r for r in row_range if fits(r, first)]
        for second in pairs(second_range):
            chosen, codewords = [], set()
            for r in rows:
                words = {directed.locate(r, first[0])[0], directed.locate(r, second[0])[0]}
                if fits(r, second) and len(words) == 2 and not words & codewords:
                    chosen.append(r)
                    codewords |= words
            if len(chosen) >= 4:
                return chosen[:4], [first, second]
    raise ValueError("no grid found")


def build_directed(frames=10):
    transmission = link.Transmission(frames, DIRECTED_SEED)
    directed = Directed(transmission)

    # block 0: fixed only by group 1 columns, whose updates to the unformed group 0 are dropped
    for row, column in ((3, 10), (77, 10), (150, 200)):
        directed.place(0, row, column, 0, ROWS)

    # block 1: a lone error
    directed.place(1, 40, 17)

    # block 1: four errors in row 30, each alone in its column, so both crossing codewords can find them
    for column in (50, 90, 130, 170):
        directed.place(1, 30, column)

    # block 1: three errors in one row half, one result flips three bits of one row
    for column in (20, 60, 200):
        directed.place(1, 100, column)

    # blocks 2 and 3: inner words that must be decoded exactly, or their grids stall
    rows, pairs = find_grid(directed, 2, "odd", range(40, 120), range(0, 90), range(130, 220))
    directed.grid(2, rows, pairs, "odd")
    rows, pairs = find_grid(directed, 3, "tie", range(20, 140), range(0, 90), range(100, 175))
    directed.grid(3, rows, pairs, "tie")

    # blocks 2 and 3: late rows, corrected while group n-1 is in transfer
    for block, first_row in ((2, 196), (3, 150)):
        for row in range(first_row, first_row + 60, 4):
            directed.place(block, row, (37 * row) % 120)
            directed.place(block, row, 120 + (53 * row) % 60)

    # block 3: dense patch at the end, four errors a row and at most two a column,
    # so that only the columns of group 4 fix it
    counts = {c: 0 for c in range(180, PAYLOAD_COLUMNS)}
    for i, row in enumerate(range(236, 252)):
        for k in range(4):
            options = sorted((counts[c], (c - 7 * i) % 48, c) for c in counts if directed.injectable(3, row, c))
            directed.inject(3, row, options[0][2])
            counts[options[0][2]] += 1
    assert max(counts.values()) <= 2

    return transmission, directed


def check_directed(transmission, directed, test_patterns):
    # the inner decoder must hand exactly the injected errors to the outer code
    for k, nibbles in enumerate(directed.nibbles):
        hard, reliability = frame.split(nibbles)
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        assert not failed.any()
        found = np.argwhere(frame.block_of(decoded[:, : inner.INFO_BITS]) != transmission.blocks[k])
        assert {(k, int(r), int(c)) for r, c in found} == {e for e in directed.errors if e[0] == k}

    # each shaped word must show the rule that it tests
    for (block, codeword), owner in directed.owner.items():
        if owner == "outer":
            continue
        hard, reliability = directed.word(block, codeword)
        found = inner.candidates(list(hard), list(reliability), test_patterns)
        if owner == "odd":
            assert found[0] is None and weight(inner.syndrome(hard)) % 2 == 1
        else:
            assert found[0][1] == found[3][1] == min(c[1] for c in found if c is not None)
            assert found[0][0] != found[3][0]

    # the grids stall when their words pass the inner decoder undecoded
    decoder = WindowDecoder()
    residual = 0
    for k, block in enumerate(transmission.blocks):
        received = block.copy()
        for b, r, c in directed.errors | directed.grid_bits:
            if b == k:
                received[r, c] ^= 1
        for index, payload in decoder.push(received):
            residual += int((payload != transmission.payload[index].reshape(-1)).sum())
    assert residual == len(directed.grid_bits), residual


def syndrome_d(positions):
    # D = S1^3 + S3, zero for one error and for the stall sets the bch decoder must still refuse
    s1, s3, _, _ = outer.unpack_syndrome(outer.word_syndrome(positions))
    return outer.gf_mul(outer.gf_mul(s1, s1), s1) ^ s3


def visible(codeword, j):
    # the information bit reaches pay_data: inside the block and left of the row parity
    bit = inner.INFO_BITS * codeword + j
    return j < inner.INFO_BITS and bit < ROWS * ROWS and bit % ROWS < PAYLOAD_COLUMNS


class ChaseWords:
    def __init__(self, transmission, test_patterns):
        self.transmission = transmission
        self.test_patterns = test_patterns
        self.nibbles = transmission.llrs(0)
        self.kinds = {}

    def shape(self, block, codeword, low, kind, errors=None):
        # low maps positions to reliabilities, every other position stays at 7. By default the
        # errors sit on every lrp and on one more visible bit, and no lrp set but the right one
        # can flip all of them.
        sent = self.transmission.codewords[block][codeword]
        reliability = [7] * inner.LENGTH
        for p, value in low.items():
            reliability[p] = value
        if errors is None:
            errors = self.lrp_errors(codeword, sent, reliability)
            if errors is None:
                return False
        hard = sent.copy()
        for p in errors:
            hard[p] ^= 1
        self.nibbles[block][codeword] = (hard << 3) | np.array(reliability, dtype=np.uint8)
        self.kinds[(block, codeword)] = kind
        return True

    def lrp_errors(self, codeword, sent, reliability):
        # the extra bit is as unreliable as the lrps allow, so that the full pattern wins
        count = inner.PATTERN_BITS[self.test_patterns]
        start = (37 * codeword) % inner.INFO_BITS
        for value in range(max(reliability[p] for p in inner.least_reliable(reliability, count)), 7):
            for step in range(inner.INFO_BITS):
                extra = (start + step) % inner.INFO_BITS
                if reliability[extra] != 7 or not visible(codeword, extra):
                    continue
                trial = list(reliability)
                trial[extra] = value
                lrps = inner.least_reliable(trial, count)
                if extra in lrps:
                    continue
                errors = set(lrps) | {extra}
                hard = [int(b) ^ (j in errors) for j, b in enumerate(sent)]
                found = [c for c in inner.candidates(hard, trial, self.test_patterns) if c is not None]
                best = min(c[1] for c in found)
                if [c[0] for c in found if c[1] == best] == [errors]:
                    reliability[extra] = value
                    return errors
        return None


def evaluator_scores(hard, reliability, test_patterns, lane=None, position=None):
    # (flips, metric) per pattern as the evaluators score it: a match on one of the pattern's own
    # lrps adds its reliability, which never changes the winner. With a lane and a position given,
    # that lane's lookup at the position reads one too high.
    lrps = inner.least_reliable(reliability, inner.PATTERN_BITS[test_patterns])
    base = inner.syndrome(hard)
    scores = []
    for t in range(test_patterns):
        pattern = {lrps[i] for i in range(len(lrps)) if (t >> i) & 1}
        s = base
        for p in pattern:
            s ^= inner.COLUMNS[p]
        matched = int(inner.POSITION_OF[s]) if s else None
        if matched is not None and matched < 0:
            scores.append(None)
            continue
        metric = sum(reliability[p] for p in pattern)
        if matched is not None:
            metric += reliability[matched]
            if matched == position and t % (test_patterns // 2) == lane:
                metric += 1
        scores.append((pattern ^ ({matched} if matched is not None else set()), metric))
    return scores


def evaluator_winner(scores):
    found = [(c[1], t) for t, c in enumerate(scores) if c is not None]
    return min(found)[1] if found else None


def lookup_errors(test_patterns, codeword, lane, position, generator):
    # Errors on the lrps of a pattern of the lane and on position, which the pattern matches at an
    # even reliability. One more candidate is set one above the winner with a lower pattern index,
    # or level with it with a higher one, so that a lookup one too high at that lane and position
    # changes the decoded word in a visible bit.
    count = inner.PATTERN_BITS[test_patterns]
    lanes = test_patterns // 2
    others = [p for p in range(inner.LENGTH) if p != position]
    for _ in range(4000):
        t = lane + lanes * int(generator.integers(0, 2))
        value = int(generator.choice([0, 2, 4, 6]))
        low = {int(p): int(generator.integers(0, value + 1)) for p in generator.choice(others, size=count, replace=False)}
        low[position] = value
        reliability = [7] * inner.LENGTH
        for p, r in low.items():
            reliability[p] = r
        lrps = inner.least_reliable(reliability, count)
        if position in lrps:
            continue
        errors = {lrps[i] for i in range(count) if (t >> i) & 1} | {position}
        pattern = [int(p in errors) for p in range(inner.LENGTH)]
        scores = evaluator_scores(pattern, reliability, test_patterns)
        best = scores[t][1]
        for other in generator.permutation(test_patterns):
            other = int(other)
            flipped = {lrps[i] for i in range(count) if (other >> i) & 1}
            s = inner.syndrome(pattern)
            for p in flipped:
                s ^= inner.COLUMNS[p]
            k = int(inner.POSITION_OF[s]) if s else -1
            if other == t or k < 0 or k in lrps or k == position or k in low:
                continue
            needed = (best + 1 if other < t else best) - sum(reliability[p] for p in flipped)
            if not 0 <= needed <= 7:
                continue
            trial = list(reliability)
            trial[k] = needed
            if inner.least_reliable(trial, count) != lrps:
                continue
            right = evaluator_scores(pattern, trial, test_patterns)
            wrong = evaluator_scores(pattern, trial, test_patterns, lane, position)
            if evaluator_winner(right) != t:
                continue
            moved = wrong[evaluator_winner(wrong)][0] ^ errors
            if any(visible(codeword, p) for p in moved):
                low[k] = needed
                return low, errors
    return None


def build_chase(test_patterns, frames=9):
    # outer decoding stays off, so blocks 1 and 2 show the inner decoder's output bit for bit;
    # the lookup words take the blocks after them, and the frames grow to carry those out
    lookup_blocks = -(-(test_patterns // 2) * (inner.LENGTH - 1) // frame.CODEWORDS)
    frames += lookup_blocks
    transmission = link.Transmission(frames, CHASE_SEED)
    words = ChaseWords(transmission, test_patterns)
    low_sets = []

    # three equal lowest reliabilities: the bound of the search must exclude every earlier lrp
    for j in range(inner.LENGTH - 2):
        low_sets.append(("bound", {j: 0, j + 1: 0, j + 2: 0}))

    # a reliability held by one position: the search must leave it for the next reliability
    for a in range(inner.LENGTH):
        low_sets.append(("lone", {(a + 64) % inner.LENGTH: 0, a: 1, (a + 91) % inner.LENGTH: 2}))

    # two positions of one reliability at growing distances: the search must take both
    for d in (1, 2, 3, 5, 8, 13, 21, 34, 55, 89):
        for a in range(0, inner.LENGTH - d, 1 if d == 1 else 7):
            low_sets.append(("pair", {(a + 64) % inner.LENGTH: 0, a: 1, a + d: 1}))

    # one position below all others, alone at its reliability, with and without a reliability
    # between it and the next ones
    for j in range(inner.LENGTH):
        low_sets.append(("minimum", {j: 1, (j + 29) % 97: 2, (j + 83) % 97: 2}))
    for j in range(inner.LENGTH):
        low_sets.append(("step", {j: 0, (j + 37) % 97: 2, (j + 75) % 97: 2}))

    # with more than three lrps each set repeats its highest reliability further on
    count = inner.PATTERN_BITS[test_patterns]
    for kind, low in low_sets:
        top = max(low.values())
        p = 100
        while len(low) < count:
            p += 1
            if p not in low:
                low[p] = top

    # a set that fails for one word can still fit a later one, where other bits are visible
    free = [(block, k) for block in (1, 2) for k in range(frame.CODEWORDS)]
    for kind, low in low_sets:
        for slot in free[:4]:
            if words.shape(*slot, low, kind):
                free.remove(slot)
                break

    # a few words without a candidate, ties that the lower pattern index must win, near ties in
    # which a metric one too high or too low changes the winner, then random reliabilities with
    # many ties
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([CHASE_SEED, 1])))
    quota = {"fail": 16, "tie": 32, "near": 160}
    while free:
        block, k = free[0]
        if any(quota.values()):
            positions = generator.choice(inner.LENGTH, size=int(generator.integers(6, 20)), replace=False)
            low = {int(p): int(generator.integers(0, 7)) for p in positions}
            errors = {int(p) for p in generator.choice(positions, size=int(generator.integers(1, 4)), replace=False)}
            errors.add(int(generator.integers(0, inner.LENGTH)))

            # candidates depend on the errors alone, since the sent word has syndrome zero
            reliability = [7] * inner.LENGTH
            for p, value in low.items():
                reliability[p] = value
            pattern = [0] * inner.LENGTH
            for p in errors:
                pattern[p] = 1
            kind = near_kind(inner.candidates(pattern, reliability, test_patterns), k)
            if not quota.get(kind):
                continue
            words.shape(block, k, low, kind, errors)
            quota[kind] -= 1
        else:
            positions = generator.choice(inner.LENGTH, size=int(generator.integers(3, 9)), replace=False)
            low = {int(p): int(generator.integers(0, 4)) for p in positions}
            if not words.shape(block, k, low, "random"):
                continue
        free.pop(0)

    # Every lane's reliability lookup at every position, read by a winning pattern. Position 127 is
    # left out: its column alone has bit 8 set, so a pattern that matches it is the only candidate
    # of its word, and no metric there can change the decoded word.
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([CHASE_SEED, 2])))
    slots = [(block, k) for block in range(3, 3 + lookup_blocks) for k in range(frame.CODEWORDS)]
    for lane in range(test_patterns // 2):
        for position in range(inner.LENGTH - 1):
            block, k = slots.pop(0)
            found = lookup_errors(test_patterns, k, lane, position, generator)
            assert found is not None, (lane, position)
            words.shape(block, k, found[0], "lookup", found[1])
    return transmission, words


def near_kind(candidates, codeword):
    # fail, tie, near (the runner-up has a lower pattern index and a metric one above the
    # winner's, and the two differ in a visible bit) or None
    found = [(c[1], t, c[0]) for t, c in enumerate(candidates) if c is not None]
    if not found:
        return "fail"
    best = min(m for m, _, _ in found)
    winners = {frozenset(f) for m, _, f in found if m == best}
    if len(winners) > 1:
        return "tie"
    winner = min(t for m, t, _ in found if m == best)
    flips = next(f for m, t, f in found if t == winner)
    for m, t, f in found:
        if m == best + 1 and t < winner and any(visible(codeword, p) for p in f ^ flips):
            return "near"
    return None


def check_chase(transmission, words, test_patterns):
    # every shaped word but the fails, ties and near ties decodes to the sent word through one
    # candidate only
    for (block, k), kind in words.kinds.items():
        hard, reliability = frame.split(words.nibbles[block][k])
        decoded, failed = inner.decode(hard[None], reliability[None], test_patterns)
        if kind == "fail":
            assert failed[0]
        elif kind not in ("tie", "near"):
            assert not failed[0] and (decoded[0] == transmission.codewords[block][k]).all()
    lookups = [key for key, kind in words.kinds.items() if kind == "lookup"]
    assert len(words.kinds) - len(lookups) == 2 * frame.CODEWORDS
    assert len(lookups) == test_patterns // 2 * (inner.LENGTH - 1)


class Patches:
    # outer errors enter as inner codewords: the bit and the parity bits of its inner column
    def __init__(self, transmission):
        self.transmission = transmission
        self.nibbles = transmission.llrs(0)
        self.errors = set()
        self.stall = set()
        self.results = 0
        # position of the band error in each stall codeword, by stall index
        self.band_error = {}
        self.chained = set()

    def inject(self, block, row, column, stall=False):
        codeword, j = Directed.locate(row, column)
        for p in [j] + [inner.INFO_BITS + i for i in range(9) if (inner.COLUMNS[j] >> i) & 1]:
            self.nibbles[block][codeword, p] ^= 8
        assert (block, row, column) not in self.errors
        self.errors.add((block, row, column))
        if stall:
            self.stall.add((block, row, column))

    def row_patch(self, block, rows, stall_rows, stall_columns, counts):
        # each band row is fixed by its own row codeword alone: its columns keep four stall
        # errors after the fix, so no column codeword ever decodes
        columns = iter(stall_columns)
        for row, count in zip(rows, counts):
            own = [next(columns) for _ in range(count)]
            for c in own:
                self.inject(block, row, c)
                self.band_error[c] = row
                for q in stall_rows:
                    self.inject(block, q, c, True)
            assert outer.decode(outer.word_syndrome([ROWS + c for c in own])) is not None
            self.results += 1

    def column_patch(self, block, columns, stall_columns, stall_rows, counts):
        # the transpose: each band column is fixed by its own column codeword alone
        rows = iter(stall_rows)
        for column, count in zip(columns, counts):
            own = [next(rows) for _ in range(count)]
            for r in own:
                self.inject(block, r, column)
                self.band_error[ROWS + r] = ROWS + column
                for c in stall_columns:
                    self.inject(block, r, c, True)
            assert outer.decode(outer.word_syndrome(own)) is not None
            self.results += 1

    def chain(self, block, word, free, stall, pool, transpose):
        # word starts with four errors: three in stall codewords and one alone in the codeword of
        # free, which must decode first and send its crossing update before word can decode.
        # In the row form word is a row and the update goes to a group already in its SRAM; in
        # the transpose it goes to the bank.
        offset = ROWS if transpose else 0
        own = []
        for x in pool:
            both = stall + [offset + word, self.band_error[offset + x]]
            if (block, x) not in self.chained and outer.decode(outer.word_syndrome(both)) is None:
                own.append(x)
                self.chained.add((block, x))
                if len(own) == 3:
                    break
        assert len(own) == 3
        for x in own + [free]:
            self.inject(block, *((x, word) if transpose else (word, x)))
        self.results += 2


def stall_set(first, last, bands, offset=0):
    # four positions with D = 0 that stay undecodable with any one band error added
    for chosen in itertools.combinations(range(first, last), 4):
        stall = outer.word_syndrome([offset + p for p in chosen])
        if syndrome_d([offset + p for p in chosen]) == 0 and all(outer.decode(stall ^ outer.H[offset + b]) is None for b in bands):
            return list(chosen)
    raise ValueError("no stall set")


def scattered(generator, first, last, count, offset=0):
    # runs and even strides sit close to codewords of this cyclic code, so the many-error
    # stall words take scattered positions, and only ones that no decoder can fix
    while True:
        chosen = sorted(int(p) for p in generator.choice(np.arange(first, last), size=count, replace=False))
        if outer.decode(outer.word_syndrome([offset + p for p in chosen])) is None:
            return chosen


def build_patches(frames=14):
    # Blocks 1 to 7 leave the output, so every hard-decision SRAM carries corrections out.
    # Indices below 128 serve rows (bands 16-27, four stall rows in 40-63, many stall rows in
    # 64-127) and indices from 128 serve columns (many stall columns in 128-191, bands 192-203,
    # four stall columns in 204-227), so codeword x of a group takes its errors from one of its
    # two blocks only.
    transmission = link.Transmission(frames, PATCHES_SEED)
    patches = Patches(transmission)
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([PATCHES_SEED, 1])))
    counts = [3, 2, 3, 3, 1, 3, 2, 3, 3, 2, 3, 3]
    band_rows = list(range(16, 28))
    band_columns = list(range(192, 204))

    # four stall positions with D = 0, which a bch decoder must refuse as it refuses any four
    stall_rows = stall_set(40, 64, band_rows)
    stall_columns = stall_set(204, PAYLOAD_COLUMNS, band_columns, ROWS)
    many_columns = scattered(generator, 128, 192, sum(counts), ROWS)
    many_rows = scattered(generator, 64, 128, sum(counts))

    # chains: rows below 16 and columns from the free part of 128-191, each freed by a lone
    # error in another free column or in a free row (28-35)
    free_columns = [c for c in range(128, 192) if c not in many_columns]
    column_stall = [ROWS + c for c in stall_columns]
    chain_rows = [r for r in range(16) if outer.decode(outer.word_syndrome(stall_rows + [r])) is None][:8]
    chain_columns = [c for c in free_columns[8:] if outer.decode(outer.word_syndrome(column_stall + [ROWS + c])) is None][:8]

    for block in range(8):
        if block > 0:
            patches.row_patch(block, band_rows, stall_rows, many_columns, counts)
        patches.column_patch(block, band_columns, stall_columns, many_rows, counts)
        if block > 0:
            for i in range(8):
                patches.chain(block, chain_rows[i], free_columns[i], stall_rows, many_columns, False)
                patches.chain(block, chain_columns[i], 28 + i, column_stall, many_rows, True)
    return transmission, patches


def check_patches(transmission, patches, test_patterns):
    # the bands are fixed once each and the stall bits stay, whatever the decode order
    for sweeps, newest in ((1, False), (2, False), (3, True)):
        outputs, inner_fails, decoder = link.receive(patches.nibbles, test_patterns, sweeps, newest)
        assert inner_fails == 0 and decoder.stats["fixes"] == patches.results
        for k, payload in outputs.items():
            wrong = np.argwhere(payload.reshape(ROWS, PAYLOAD_COLUMNS) != transmission.payload[k])
            assert {(k, int(r), int(c)) for r, c in wrong} == {e for e in patches.stall if e[0] == k}


def full_band(patches, block, generator):
    # Every row but eight stall rows holds one error in a stall column and is its only fixer, so
    # each bank entry that formed the row's group must have passed an exact syndrome. A stall
    # column takes one or two band errors and the four errors of one of two stall row sets, chosen
    # so that it stays undecodable in every state.
    def fails(positions):
        return outer.decode(outer.word_syndrome(positions)) is None

    while True:
        chosen = [int(p) for p in generator.choice(ROWS, size=8, replace=False)]
        stall_sets = [sorted(chosen[:4]), sorted(chosen[4:])]
        band_rows = [r for r in range(ROWS) if r not in chosen]
        if all(fails(q) for q in stall_sets) and all(fails(stall_sets[0] + [r]) or fails(stall_sets[1] + [r]) for r in band_rows):
            break
    open_rows = [[], []]
    columns = [[], []]
    for r in band_rows:
        placed = False
        for s, q in enumerate(stall_sets):
            if not fails(q + [r]):
                continue
            partner = next((a for a in open_rows[s] if fails(q + [a, r])), None)
            if partner is None:
                open_rows[s].append(r)
            else:
                open_rows[s].remove(partner)
                columns[s].append((partner, r))
            placed = True
            break
        assert placed
    for s in range(2):
        columns[s] += [(r,) for r in open_rows[s]]

    # the stall rows of a set share their columns, which must leave them undecodable
    while True:
        order = [int(c) for c in generator.permutation(ROWS)]
        stall_columns = [order[:len(columns[0])], order[len(columns[0]):len(columns[0]) + len(columns[1])]]
        if all(fails([ROWS + c for c in stall_columns[s]]) for s in range(2)):
            break
    for s, q in enumerate(stall_sets):
        for column, rows in zip(stall_columns[s], columns[s]):
            for r in rows:
                patches.inject(block, r, column)
                patches.results += 1
            for row in q:
                patches.inject(block, row, column, True)


def queue_triples(patches, block, lone_offsets, mirrored_columns, mirrored_offsets):
    # In each triple, rows r and r + 1 hold one error each in a stall column, and row r + 2 a lone
    # error in column a. Their three results follow each other, so the stall column's codeword takes
    # two updates in consecutive cycles, and the update of codeword a waits in the queue of the
    # column group's syndrome memory behind the second one. Column a, at lone_offsets[j] past row r
    # of triple j, is where the column group's decoder reads in that cycle.
    rows = list(range(10, 200, 26))
    triples = [(r, r + offset) for r, offset in zip(rows, lone_offsets)]
    stall_columns = [PAYLOAD_COLUMNS - len(rows) + j for j in range(len(rows))]
    lone_columns = [a for _, a in triples]
    assert len(set(lone_columns)) == len(rows) and not set(lone_columns) & set(stall_columns)

    # four stall rows that keep every stall column undecodable with any of its three band errors;
    # the third, from row r + 3, makes each triple push seven updates to each of the two memories,
    # so that the waiting update moves through all eight queue slots
    stall_rows = None
    for chosen in itertools.combinations(range(224, ROWS), 4):
        states = [list(chosen) + list(extra) for r in rows for size in range(4)
                  for extra in itertools.combinations((r, r + 1, r + 3), size)]
        if all(outer.decode(outer.word_syndrome(state)) is None for state in states):
            stall_rows = list(chosen)
            break
    assert stall_rows is not None
    assert outer.decode(outer.word_syndrome([ROWS + c for c in stall_columns])) is None

    # the transpose for the row group's memory: columns c and c + 1 of each triple hold one error
    # each in a stall row, which also has errors in four stall columns of its own, and column c + 2
    # a lone error in row a, which the row group's decoder reads while the update waits
    def fails(positions):
        return outer.decode(outer.word_syndrome(positions)) is None

    mirror_columns = [PAYLOAD_COLUMNS - len(rows) - 8 + j for j in range(4)]
    assert not set(mirror_columns) & (set(lone_columns) | set(stall_columns))
    taken_columns = set(lone_columns) | set(stall_columns) | set(mirror_columns)
    taken_rows = set(stall_rows) | {r + i for r in rows for i in range(4)}
    mirrored = []
    for j, nominal in enumerate(mirrored_columns):
        for c in sorted(range(nominal - 4, nominal + 5), key=lambda x: abs(x - nominal)):
            states = [[ROWS + m for m in mirror_columns] + [ROWS + x for x in extra] for size in range(3)
                      for extra in itertools.combinations((c, c + 1), size)]
            if not {c, c + 1, c + 2} & taken_columns and all(fails(state) for state in states):
                mirrored.append((c, c + mirrored_offsets[j]))
                break
    assert len(mirrored) == len(rows) and not {a for _, a in mirrored} & taken_rows
    taken_rows |= {a for _, a in mirrored}
    mirror_rows = None
    for chosen in itertools.combinations([h for h in range(196, ROWS) if h not in taken_rows], len(rows)):
        if fails(list(chosen)):
            mirror_rows = list(chosen)
            break
    assert mirror_rows is not None

    for (row, lone), column in zip(triples, stall_columns):
        patches.inject(block, row, column)
        patches.inject(block, row + 1, column)
        patches.inject(block, row + 2, lone)
        patches.inject(block, row + 3, column)
        for q in stall_rows:
            patches.inject(block, q, column, True)
        patches.results += 4
    for (column, lone), h in zip(mirrored, mirror_rows):
        patches.inject(block, h, column)
        patches.inject(block, h, column + 1)
        patches.inject(block, lone, column + 2)
        for m in mirror_columns:
            patches.inject(block, h, m, True)
        patches.results += 3


def build_queued(frames=15, band_blocks=(8, 10)):
    # Outer decoding is switched on in period 7, so decoder 0 on group 4 and decoder 1 on group 5
    # start their sweeps at word 0 in the same cycle, and the triples of block 4 meet the update
    # queues of syndrome memories 1 and 0. Column r + 17 + j lies one further for each earlier
    # triple, whose three updates took a read slot of decoder 1.
    transmission = link.Transmission(frames, QUEUED_SEED)
    patches = Patches(transmission)
    queue_triples(patches, 4, [17 + j for j in range(8)], MIRRORED_COLUMNS, MIRRORED_OFFSET)

    # Outer decoding pauses once the triples of block 4 are decoded, before group 6 joins, and resumes
    # during the transfer of period 9. Decoder 1 then goes on in group 7 in memory 3 from word 1,
    # where it stopped a cycle after leaving group 5, and decoder 0 starts group 6 in memory 2 at
    # word 0 a cycle later, so the triples of block 6 meet the queues of memories 3 and 2. No decoder
    # has read either group before.
    queue_triples(patches, 6, RESUMED_LONE_OFFSET, RESUMED_MIRRORED_COLUMNS, RESUMED_MIRRORED_OFFSET)

    # the bank entries, in blocks whose groups decode only after the triples; a corrupted bank bit
    # depends on the parity of the entry's updates, so it reaches a given group about half the time
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([QUEUED_SEED, 1])))
    for band_block in band_blocks:
        full_band(patches, band_block, generator)
    return transmission, patches


def check_queued(transmission, patches, test_patterns, first_period, pause=None):
    # three results a triple, one a band row, and the stall bits stay, whatever the decode order
    for sweeps, newest in ((1, False), (2, False), (3, True)):
        outputs, inner_fails, decoder = link.receive(patches.nibbles, test_patterns, sweeps, newest, first_period, pause)
        assert inner_fails == 0 and decoder.stats["fixes"] == patches.results
        for k, payload in outputs.items():
            wrong = np.argwhere(payload.reshape(ROWS, PAYLOAD_COLUMNS) != transmission.payload[k])
            assert {(k, int(r), int(c)) for r, c in wrong} == {e for e in patches.stall if e[0] == k and e[2] < PAYLOAD_COLUMNS}


def build_resume(frames=14, block=4):
    # Outer decoding is switched on during the transfer of period 7, where group 4 is group n-3 in
    # syndrome memory 0 and decoder 0 has nothing else to read. Both decoders start at word 0 in the
    # same cycle, decoder 0 on the rows of block 4 and decoder 1 on its columns.
    transmission = link.Transmission(frames, RESUME_SEED)
    patches = Patches(transmission)
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([RESUME_SEED, 1])))

    # Lone errors at row i + 1, column i. Decoder 1 reads column i a cycle before decoder 0 reads
    # row i + 1, and with two results a cycle for one sequencer the row results wait behind each
    # other, from the first entry of the result queue of decoder 0 on. In the schedule of the frozen
    # RTL the column results go first, so the row results are stale.
    for i in range(RESUME_ERRORS):
        patches.inject(block, i + 1, i)
        patches.results += 1

    # band rows whose errors sit in stall columns, so that only their own codewords in group 4 fix them
    counts = [3, 1, 2, 3]
    band_rows = list(range(RESUME_BAND, RESUME_BAND + len(counts)))
    stall_rows = stall_set(40, 64, band_rows)
    stall_columns = scattered(generator, 128, 192, sum(counts), ROWS)
    patches.row_patch(block, band_rows, stall_rows, stall_columns, counts)
    return transmission, patches


def build_dense(frames=16):
    # Errors are placed in the staircase blocks before the inner encoder, so every inner codeword
    # is sent as a codeword. They sit three to a row in rows 128 to 255 and columns 0 to 127, so a
    # component codeword takes at most three, all from one of its blocks. The decoders reach these
    # rows late in a sweep, which leaves many of them to the next period's transfer, and their
    # crossing updates then name words that the transfer writes early.
    transmission = link.Transmission(frames, DENSE_SEED)
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([DENSE_SEED, 1])))
    half = ROWS // 2
    nibbles = []
    errors = []
    for block in transmission.blocks:
        count = int(generator.integers(DENSE_ERRORS[0], DENSE_ERRORS[1] + 1))
        columns = np.zeros(half, dtype=np.int64)
        chosen = set()
        for r in generator.permutation(np.arange(half, ROWS)):
            # least used columns first, so that no column takes a fourth error
            order = np.lexsort((generator.random(half), columns))
            for c in order[: min(DENSE_LIMIT, count - len(chosen))]:
                chosen.add((int(r), int(c)))
                columns[c] += 1
        errors.append(chosen)

        # every bit at a random reliability, the hard decisions exact
        received = block.copy()
        for r, c in chosen:
            received[r, c] ^= 1
        codewords = frame.codewords_of(received)
        reliability = generator.integers(0, 8, size=codewords.shape, dtype=np.uint8)
        nibbles.append((codewords << 3) | reliability)
    return transmission, nibbles, errors


def check_dense(transmission, nibbles, errors, test_patterns):
    # the errors as the stream carries them, after an inner decoder that must change nothing
    found = []
    for k, frame_nibbles in enumerate(nibbles):
        hard, reliability = frame.split(frame_nibbles)
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        assert not failed.any() and (decoded == hard).all()
        assert not inner.syndromes(hard).any()
        wrong = frame.block_of(hard[:, : inner.INFO_BITS]) != transmission.blocks[k]
        assert {(int(r), int(c)) for r, c in np.argwhere(wrong)} == errors[k]
        found.append(wrong.astype(np.int64))
    counts = [int(w.sum()) for w in found]
    assert all(DENSE_ERRORS[0] <= n <= DENSE_ERRORS[1] for n in counts)

    # flipped bits in codeword r of group i: column r of block i-1 and row r of block i
    worst = 0
    for i in range(1, len(found)):
        per_codeword = found[i - 1].sum(axis=0) + found[i].sum(axis=1)
        worst = max(worst, int(per_codeword.max()))
    assert worst <= DENSE_LIMIT

    # every order of decoding gives back the sent payload
    for sweeps, newest in ((1, False), (2, False), (3, True)):
        outputs, inner_fails, decoder = link.receive(nibbles, test_patterns, sweeps, newest)
        assert inner_fails == 0 and decoder.stats["failures"] == 0
        for k, payload in outputs.items():
            assert (payload == transmission.payload[k].reshape(-1)).all()
    print("dense          errors a block %d to %d, at most %d in a component codeword" % (min(counts), max(counts), worst))


def toggle_writes(frames):
    # (frame, value) of each CONTROL write of the toggle case
    writes = []
    for first in range(TOGGLE_FIRST, frames, TOGGLE_EVERY):
        writes.append((first, 0))
        if first + TOGGLE_OFF < frames:
            writes.append((first + TOGGLE_OFF, 1))
    return writes


def toggle_periods(frames):
    # Periods in which outer decoding is on from start to end. A write lands inside its frame's period,
    # which then decodes for an unknown part of it, so the model leaves that period out.
    written = dict(toggle_writes(frames))
    periods = set()
    enabled = True
    for n in range(frames):
        if n in written:
            enabled = bool(written[n])
        elif enabled:
            periods.add(n)
    return periods


def toggle_size(block):
    return TOGGLE_HEAVY if block % TOGGLE_EVERY in TOGGLE_HEAVY_BLOCKS else TOGGLE_LIGHT


def toggle_pattern(generator, half, size):
    # Tiles of three rows by four neighbouring columns in one half, so that each chosen row takes
    # TOGGLE_ROW_ERRORS and each chosen column TOGGLE_COLUMN_ERRORS. The column codewords of a tile are
    # read one after another and flip the same three rows.
    count_rows, count_columns = size
    tiles = count_rows // TOGGLE_COLUMN_ERRORS
    assert tiles * TOGGLE_COLUMN_ERRORS == count_rows and tiles * TOGGLE_ROW_ERRORS == count_columns
    span = ROWS // 2
    rows = generator.permutation(generator.choice(span, count_rows, replace=False))
    starts = np.sort(generator.choice(span // TOGGLE_ROW_ERRORS, tiles, replace=False)) * TOGGLE_ROW_ERRORS
    chosen = set()
    for t in range(tiles):
        for r in rows[TOGGLE_COLUMN_ERRORS * t: TOGGLE_COLUMN_ERRORS * (t + 1)]:
            for c in range(starts[t], starts[t] + TOGGLE_ROW_ERRORS):
                chosen.add((half + int(r), half + int(c)))
    return chosen


def build_tiles(frames, seed, size_of):
    # Even blocks take their errors in rows and columns 0 to 127, odd blocks in 128 to 255, so column c of
    # block i holds three or none and row c of block i+1 none, and each column codeword with errors corrects
    # all three in one decode. A row with errors holds four and fails until a column codeword has fixed one
    # of them. Errors are placed before the inner encoder, as in the dense case.
    transmission = link.Transmission(frames, seed)
    generator = np.random.Generator(np.random.PCG64(np.random.SeedSequence([seed, 1])))
    nibbles = []
    errors = []
    for k, block in enumerate(transmission.blocks):
        chosen = toggle_pattern(generator, (k % 2) * (ROWS // 2), size_of(k))
        errors.append(chosen)
        received = block.copy()
        for r, c in chosen:
            received[r, c] ^= 1
        codewords = frame.codewords_of(received)
        reliability = generator.integers(0, 8, size=codewords.shape, dtype=np.uint8)
        nibbles.append((codewords << 3) | reliability)
    return transmission, nibbles, errors


def build_toggle(frames=TOGGLE_FRAMES):
    return build_tiles(frames, TOGGLE_SEED, toggle_size)


def build_heavy(frames=HEAVY_FRAMES):
    return build_tiles(frames, HEAVY_SEED, lambda block: HEAVY_SIZE)


def receive_in_periods(frames_nibbles, test_patterns, periods, sweeps=1, newest_first=False):
    # link.receive with the periods that decode given one by one
    decoder = WindowDecoder(sweeps, newest_first, periods=periods)
    outputs = {}
    inner_fails = 0
    for nibbles in frames_nibbles:
        hard, reliability = frame.split(frame.nibbles_of(nibbles))
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        inner_fails += int(failed.sum())
        for index, payload in decoder.push(frame.block_of(decoded[:, : inner.INFO_BITS])):
            outputs[index] = payload
    return outputs, inner_fails, decoder


def check_tiles(transmission, nibbles, errors, test_patterns, size_of):
    # the inner decoder changes nothing, and the errors are those placed
    half = ROWS // 2
    found = []
    for k, frame_nibbles in enumerate(nibbles):
        hard, reliability = frame.split(frame_nibbles)
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        assert not failed.any() and (decoded == hard).all()
        wrong = frame.block_of(hard[:, : inner.INFO_BITS]) != transmission.blocks[k]
        assert {(int(r), int(c)) for r, c in np.argwhere(wrong)} == errors[k]
        inside = wrong[half:, half:] if k % 2 else wrong[:half, :half]
        count_rows, count_columns = size_of(k)
        assert inside.sum() == wrong.sum() == count_rows * TOGGLE_ROW_ERRORS
        assert sorted(inside.sum(axis=0)) == [0] * (half - count_columns) + [TOGGLE_COLUMN_ERRORS] * count_columns
        assert sorted(inside.sum(axis=1)) == [0] * (half - count_rows) + [TOGGLE_ROW_ERRORS] * count_rows
        found.append(wrong.astype(np.int64))

    # codeword r of group i: column r of block i-1, then row r of block i; errors in one half only
    for i in range(1, len(found)):
        columns = found[i - 1].sum(axis=0)
        rows = found[i].sum(axis=1)
        assert not (columns * rows).any()
        assert set(columns) | set(rows) == {0, TOGGLE_COLUMN_ERRORS, TOGGLE_ROW_ERRORS}

    # every block has one period in its window that decodes from start to end
    periods = toggle_periods(len(nibbles))
    for k in range(1, len(nibbles) - 6):
        assert len(periods & set(range(k + 2, k + 6))) == 1
    return periods


def check_toggle(transmission, nibbles, errors, test_patterns):
    # the model gives back the sent payload in three orders of decoding
    periods = check_tiles(transmission, nibbles, errors, test_patterns, toggle_size)
    for sweeps, newest in ((1, False), (2, False), (3, True)):
        outputs, inner_fails, decoder = receive_in_periods(nibbles, test_patterns, periods, sweeps, newest)
        assert inner_fails == 0 and decoder.stats["failures"] > 0
        assert sorted(outputs) == transmission.expected_blocks()
        for k, payload in outputs.items():
            assert (payload == transmission.payload[k].reshape(-1)).all()
    print("toggle         periods decoding from start to end: %s" % " ".join(str(n) for n in sorted(periods)))


def flipped_payload(transmission, errors):
    # payload bits of each output block that were flipped before the inner encoder
    flips = {}
    for k in transmission.expected_blocks():
        wrong = np.zeros((ROWS, ROWS), dtype=np.uint8)
        for r, c in errors[k]:
            wrong[r, c] = 1
        flips[k] = staircase.payload_of(wrong)
    return flips


def check_heavy(transmission, nibbles, errors, test_patterns):
    # The model decodes each modelled period with a whole sweep and gives back the sent payload in three
    # orders, as in the toggle case. The hardware reads less than that in a period under this load.
    periods = check_tiles(transmission, nibbles, errors, test_patterns, lambda block: HEAVY_SIZE)
    for sweeps, newest in ((1, False), (2, False), (3, True)):
        outputs, inner_fails, decoder = receive_in_periods(nibbles, test_patterns, periods, sweeps, newest)
        assert inner_fails == 0 and decoder.stats["failures"] > 0
        assert sorted(outputs) == transmission.expected_blocks()
        for k, payload in outputs.items():
            assert (payload == transmission.payload[k].reshape(-1)).all()
    flips = flipped_payload(transmission, errors)
    print("heavy          flipped payload bits %d in %d blocks" % (sum(int(f.sum()) for f in flips.values()), len(flips)))


# meta words 5 and 6 when the count depends on the order of decoding
ANY_COUNT = 0xFFFFFFFF


def inner_outputs(frames_nibbles, test_patterns):
    # outer decoding off: block k leaves as the inner decoder delivered it
    outputs = {}
    inner_fails = 0
    for k, nibbles in enumerate(frames_nibbles):
        hard, reliability = frame.split(nibbles)
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        inner_fails += int(failed.sum())
        if 1 <= k < len(frames_nibbles) - 6:
            outputs[k] = staircase.payload_of(frame.block_of(decoded[:, : inner.INFO_BITS]))
    return outputs, inner_fails


def failed_codewords(frames_nibbles, test_patterns):
    # 551 f + k for each codeword k of frame f without a chase candidate, in stream order
    failed = []
    for f, nibbles in enumerate(frames_nibbles):
        hard, reliability = frame.split(nibbles)
        _, flags = inner.decode(hard, reliability, test_patterns)
        failed += [frame.CODEWORDS * f + int(k) for k in np.flatnonzero(flags)]
    return failed


def model_outputs(frames_nibbles, test_patterns, outer_enable, first_period=0, pause=None, periods=None):
    if outer_enable and periods is not None:
        outputs, inner_fails, _ = receive_in_periods(frames_nibbles, test_patterns, periods)
        return outputs, inner_fails
    if outer_enable:
        outputs, inner_fails, _ = link.receive(frames_nibbles, test_patterns, first_period=first_period, pause=pause)
        return outputs, inner_fails
    return inner_outputs(frames_nibbles, test_patterns)


def write_case(folder, name, frames_nibbles, expected, meta, failed=(), flips=None):
    lines = []
    for nibbles in frames_nibbles:
        lines += frame.beat_lines(frame.beats_of(nibbles))
    payload = []
    for k in sorted(expected):
        payload += frame.payload_lines(expected[k])
    files = [("llr", lines), ("pay", payload), ("meta", ["%08x" % v for v in meta])]

    # the failed codewords, for cases that have any
    if failed:
        files.append(("fails", ["%08x" % v for v in failed]))

    # the payload bits that a case may leave either way, beat by beat as in the payload file
    if flips is not None:
        assert sorted(flips) == sorted(expected)
        mask = []
        for k in sorted(flips):
            mask += frame.payload_lines(flips[k])
        files.append(("flips", mask))
    for suffix, content in files:
        with open(os.path.join(folder, "%s.%s.hex" % (name, suffix)), "w") as out:
            out.write("\n".join(content) + "\n")


def read_fails(folder, name):
    path = os.path.join(folder, name + ".fails.hex")
    if not os.path.exists(path):
        return []
    with open(path) as stream:
        return [int(line, 16) for line in stream]


def read_flips(folder, name):
    path = os.path.join(folder, name + ".flips.hex")
    if not os.path.exists(path):
        return None
    with open(path) as stream:
        return [int(line, 16) for line in stream]


def read_case(folder, name):
    with open(os.path.join(folder, name + ".llr.hex")) as stream:
        frames_nibbles = [frame.nibbles_of(f) for f in frame.parse_beat_lines(stream)]
    with open(os.path.join(folder, name + ".pay.hex")) as stream:
        payload = [int(line, 16) for line in stream]
    with open(os.path.join(folder, name + ".meta.hex")) as stream:
        meta = [int(line, 16) for line in stream]
    return frames_nibbles, payload, meta


def decode_case(folder, name, test_patterns, outer_enable, first_period=0, pause=None, periods=None):
    # decode the written files and count payload bits that differ from the expected beats
    frames_nibbles, payload, meta = read_case(folder, name)
    outputs, inner_fails = model_outputs(frames_nibbles, test_patterns, outer_enable, first_period, pause, periods)
    assert meta[0] == len(frames_nibbles) and meta[1] == len(outputs) and meta[3] == test_patterns
    assert meta[2] == inner_fails
    assert read_fails(folder, name) == failed_codewords(frames_nibbles, test_patterns)
    assert len(payload) == meta[1] * 912
    decoded = []
    for k in sorted(outputs):
        decoded += [int(line, 16) for line in frame.payload_lines(outputs[k])]

    # where the case names flipped bits, they are exactly the bits in which the inner decoder's output
    # differs from the expected payload
    flips = read_flips(folder, name)
    if flips is not None:
        assert len(flips) == len(payload)
        received, _ = inner_outputs(frames_nibbles, test_patterns)
        lines = []
        for k in sorted(received):
            lines += [int(line, 16) for line in frame.payload_lines(received[k])]
        assert all(a ^ b == mask for a, b, mask in zip(lines, payload, flips))
    return sum(weight(a ^ b) for a, b in zip(decoded, payload)), meta


def generate(folder, name, transmission, frames_nibbles, test_patterns, outer_enable=True, counts=(ANY_COUNT, ANY_COUNT),
             model_payload=False, first_period=0, pause=None, periods=None, flips=None):
    # the payload file holds the sent payload, or the model's output where the case leaves errors
    # on purpose (outer decoding off, or patterns that no component decoder may fix)
    outputs, inner_fails = model_outputs(frames_nibbles, test_patterns, outer_enable, first_period, pause, periods)
    assert sorted(outputs) == transmission.expected_blocks()
    if model_payload:
        expected = outputs
    else:
        expected = {k: transmission.payload[k].reshape(-1) for k in outputs}
    meta = [len(frames_nibbles), len(outputs), inner_fails, test_patterns, link.bit_errors(transmission, frames_nibbles)]
    failed = failed_codewords(frames_nibbles, test_patterns)
    assert len(failed) == inner_fails
    write_case(folder, name, frames_nibbles, expected, meta + list(counts), failed, flips)
    residual, meta = decode_case(folder, name, test_patterns, outer_enable, first_period, pause, periods)
    sizes = sum(os.path.getsize(os.path.join(folder, "%s.%s.hex" % (name, s))) for s in ("llr", "pay", "meta"))
    print("%-14s frames %2d blocks %d inner fails %5d patterns %2d bit errors %6d (%.6f) residual %6d, %d bytes" % (name, meta[0], meta[1], meta[2], meta[3], meta[4], meta[4] / (meta[0] * 551 * 128), residual, sizes))
    return residual


CASE_NAMES = ("workload", "clean", "overload", "directed", "chase", "patches", "resume", "queued", "dense", "toggle",
              "heavy")


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases to tests/cases, with the failed codewords of "
                                                 "each case that has any")
    parser.add_argument("--test-patterns", type=int, choices=(8, 16, 32), default=8)
    parser.add_argument("--out", default=CASES)
    parser.add_argument("--cases", help="cases to write, with commas between them (default: all); workload "
                                        "also writes the workload for the other planned pattern count")
    args = parser.parse_args()
    wanted = args.cases.split(",") if args.cases else CASE_NAMES
    unknown = [name for name in wanted if name not in CASE_NAMES]
    if unknown:
        parser.error("no case named %s" % ", ".join(unknown))
    os.makedirs(args.out, exist_ok=True)
    patterns = args.test_patterns

    if "workload" in wanted:
        transmission = link.Transmission(13, WORKLOAD_SEED)
        assert generate(args.out, "workload", transmission, transmission.llrs(workload_ber(patterns)), patterns) == 0
        for other in (8, 16):
            if other != patterns:
                name = "workload_tp%d" % other
                assert generate(args.out, name, transmission, transmission.llrs(workload_ber(other)), other) == 0

    if "clean" in wanted:
        transmission = link.Transmission(10, CLEAN_SEED)
        assert generate(args.out, "clean", transmission, transmission.llrs(0), patterns) == 0

    if "overload" in wanted:
        transmission = link.Transmission(10, OVERLOAD_SEED)
        assert generate(args.out, "overload", transmission, transmission.llrs(OVERLOAD_BER), patterns) > 0

    if "directed" in wanted:
        transmission, directed = build_directed()
        for count in (8, 16, 32):
            check_directed(transmission, directed, count)
        assert generate(args.out, "directed", transmission, directed.nibbles, patterns) == 0

    if "chase" in wanted:
        transmission, words = build_chase(patterns)
        check_chase(transmission, words, patterns)
        assert generate(args.out, "chase", transmission, words.nibbles, patterns, False, (0, 0), True) == 0

    if "patches" in wanted:
        transmission, patches = build_patches()
        check_patches(transmission, patches, patterns)
        assert generate(args.out, "patches", transmission, patches.nibbles, patterns, True, (patches.results, 0), True) == 0

    if "resume" in wanted:
        transmission, resume = build_resume()
        check_queued(transmission, resume, patterns, RESUME_PERIOD)
        assert generate(args.out, "resume", transmission, resume.nibbles, patterns, True, (resume.results, ANY_COUNT),
                        True, RESUME_PERIOD) == 0

    if "queued" in wanted:
        transmission, queued = build_queued()
        check_queued(transmission, queued, patterns, QUEUED_PERIOD, QUEUED_PAUSE)
        assert generate(args.out, "queued", transmission, queued.nibbles, patterns, True, (queued.results, ANY_COUNT),
                        True, QUEUED_PERIOD, QUEUED_PAUSE) == 0

    # the fix count depends on which of its two codewords fixes each error
    if "dense" in wanted:
        transmission, nibbles, errors = build_dense()
        check_dense(transmission, nibbles, errors, patterns)
        assert generate(args.out, "dense", transmission, nibbles, patterns) == 0

    # the model decodes only the periods in which outer decoding stays on throughout
    if "toggle" in wanted:
        transmission, nibbles, errors = build_toggle()
        check_toggle(transmission, nibbles, errors, patterns)
        assert generate(args.out, "toggle", transmission, nibbles, patterns,
                        periods=toggle_periods(len(nibbles))) == 0

    # the sent payload, with the flipped bits that may leave either way
    if "heavy" in wanted:
        transmission, nibbles, errors = build_heavy()
        check_heavy(transmission, nibbles, errors, patterns)
        assert generate(args.out, "heavy", transmission, nibbles, patterns, periods=toggle_periods(len(nibbles)),
                        flips=flipped_payload(transmission, errors)) == 0


if __name__ == "__main__":
    main()
