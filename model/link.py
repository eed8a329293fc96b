import numpy as np

import frame
import inner
import staircase
from window import SWEEPS, WindowDecoder


class Transmission:
    def __init__(self, frames, seed):
        self.frames = frames
        self.seed = seed
        bits = frame.random_bits(seed, 0, frames * staircase.PAYLOAD_BITS)
        self.payload = bits.reshape(frames, staircase.ROWS, staircase.PAYLOAD_COLUMNS)
        self.blocks = staircase.encode(self.payload)
        self.codewords = [frame.codewords_of(block) for block in self.blocks]
        self.noise = None

    def llrs(self, ber):
        # the same noise samples are scaled for every rate, so one seed is one channel realisation
        if ber == 0:
            return [frame.llrs(c) for c in self.codewords]
        if self.noise is None:
            size = frame.CODEWORDS * inner.LENGTH
            self.noise = [frame.gaussian(self.seed, 1 + k, size) for k in range(self.frames)]
        sigma = frame.sigma_for(ber)
        return [frame.llrs(c, n, sigma) for c, n in zip(self.codewords, self.noise)]

    def expected_blocks(self):
        return list(range(1, self.frames - 6))


def receive(frames_nibbles, test_patterns=16, sweeps=SWEEPS, newest_first=False, first_period=0, pause=None):
    decoder = WindowDecoder(sweeps, newest_first, first_period, pause)
    outputs = {}
    inner_fails = 0
    for nibbles in frames_nibbles:
        hard, reliability = frame.split(frame.nibbles_of(nibbles))
        decoded, failed = inner.decode(hard, reliability, test_patterns)
        inner_fails += int(failed.sum())
        block = frame.block_of(decoded[:, : inner.INFO_BITS])
        for index, payload in decoder.push(block):
            outputs[index] = payload
    return outputs, inner_fails, decoder


def bit_errors(transmission, frames_nibbles):
    errors = 0
    for codewords, nibbles in zip(transmission.codewords, frames_nibbles):
        errors += int(((np.asarray(nibbles) >> 3) != codewords).sum())
    return errors


def run(transmission, ber, test_patterns=16, sweeps=SWEEPS, newest_first=False):
    received = transmission.llrs(ber)
    outputs, inner_fails, decoder = receive(received, test_patterns, sweeps, newest_first)
    residual = {k: int((outputs[k] != transmission.payload[k].reshape(-1)).sum()) for k in outputs}
    assert sorted(outputs) == transmission.expected_blocks()
    return {
        "ber": ber,
        "bit_errors": bit_errors(transmission, received),
        "bits": transmission.frames * frame.CODEWORDS * inner.LENGTH,
        "inner_fails": inner_fails,
        "residual": sum(residual.values()),
        "residual_blocks": residual,
        "stats": dict(decoder.stats),
        "decoder": decoder,
    }
