from collections import Counter

import numpy as np

import outer
import staircase
from staircase import ROWS

H = outer.H

# one read of every active codeword a period, fewer than the syndrome store's schedule
# gives, so the model never decodes more than the hardware can
SWEEPS = 1


def crossing(g, r, p):
    # (group, codeword, delta) of the crossing update and (block, row, column) of the flipped bit
    if p >= ROWS:
        return (g + 1, p - ROWS, H[r]), (g, r, p - ROWS)
    return (g - 1, p, H[ROWS + r]), (g - 1, p, r)


class WindowDecoder:
    def __init__(self, sweeps=SWEEPS, newest_first=False, first_period=0, pause=None, periods=None):
        self.sweeps = sweeps
        self.newest_first = newest_first
        # CONTROL.OUTER_EN turned on during this period
        self.first_period = first_period
        # CONTROL.OUTER_EN cleared in period pause[0] before group n-1 joins, and set again in period pause[1]
        self.pause = pause
        # where given, only these periods decode, each with every active group
        self.periods = periods
        self.period = -1
        self.blocks = {}
        self.groups = {}
        self.stats = Counter()

    def push(self, block):
        n = self.period + 1
        self.period = n

        # boundary
        self.groups.pop(n - 5, None)
        output = []
        drained = self.blocks.pop(n - 6, None)
        if drained is not None and n - 6 >= 1:
            output.append((n - 6, staircase.payload_of(drained)))
        self.blocks[n] = np.array(block, dtype=np.uint8)

        # transfer, then column pass into the bank
        if n >= 2:
            bank = np.array(self.groups[n - 1], dtype=np.int64)
            self.groups[n - 1] = [int(s) for s in bank ^ staircase.row_syndromes(self.blocks[n - 1])]
        if n >= 1:
            self.groups[n] = [int(s) for s in staircase.column_syndromes(self.blocks[n - 1])]

        # group n-1 joins after the column pass, so it takes only the last sweep
        if n < self.first_period:
            return output
        if self.periods is not None and n not in self.periods:
            return output
        paused = self.pause is not None and self.pause[0] <= n < self.pause[1]
        if paused and n > self.pause[0]:
            return output
        older = [g for g in range(n - 4, n - 1) if g >= 1]
        if self.newest_first:
            older.reverse()
        newest = [n - 1] if n - 1 >= 1 and not paused else []
        for sweep in range(self.sweeps):
            active = older + (newest if sweep == self.sweeps - 1 else [])
            for g in active:
                self.sweep_group(g)
        return output

    def sweep_group(self, g):
        syndromes = self.groups[g]
        self.stats["reads"] += ROWS
        for r in range(ROWS):
            s = syndromes[r]
            if s == 0:
                continue
            positions = outer.decode(s)
            if positions is None:
                self.stats["failures"] += 1
                continue
            self.apply(g, r, positions)

    def apply(self, g, r, positions):
        syndromes = self.groups[g]
        syndromes[r] ^= outer.word_syndrome(positions)
        self.stats["fixes"] += 1
        self.stats["fixes_%d" % len(positions)] += 1
        for p in positions:
            update, (block, row, column) = crossing(g, r, p)
            self.blocks[block][row, column] ^= 1
            self.cross(*update)

    def cross(self, g, x, delta):
        target = self.groups.get(g)
        if target is None:
            self.stats["dropped"] += 1
            return
        target[x] ^= delta
        self.stats["bank_updates" if g == self.period else "updates"] += 1

    def expected_syndromes(self, g):
        expected = staircase.column_syndromes(self.blocks[g - 1])
        if g < self.period:
            expected = expected ^ staircase.row_syndromes(self.blocks[g])
        return [int(s) for s in expected]

    def consistent(self):
        return all(self.groups[g] == self.expected_syndromes(g) for g in self.groups)
