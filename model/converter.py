from dataclasses import dataclass, field

import numpy as np

from model import tic_model as tm

FULL_SCALE = 2047.0


def dbfs(level):
    return FULL_SCALE * 10.0 ** (level / 20.0)


@dataclass
class Converter:
    """Eight sub-ADCs sampling one analogue input.

    tones holds (frequency in fs, amplitude in LSB, phase in rad). Lane k samples
    at 8t + k + timing[k] sample periods, then applies gain_error and adds
    offset_error (LSB) before 12-bit rounding and clipping.
    """
    tones: list = field(default_factory=list)
    noise: float = 0.0
    gain_error: np.ndarray = field(default_factory=lambda: np.ones(tm.LANES))
    offset_error: np.ndarray = field(default_factory=lambda: np.zeros(tm.LANES))
    timing: np.ndarray = field(default_factory=lambda: np.zeros(tm.LANES))
    seed: int = 0

    def __post_init__(self):
        self.gain_error = np.asarray(self.gain_error, dtype=float)
        self.offset_error = np.asarray(self.offset_error, dtype=float)
        self.timing = np.asarray(self.timing, dtype=float)

    @property
    def static(self):
        return not self.tones and not self.noise

    def analogue(self, first_word, count):
        signal = np.zeros((count, tm.LANES))
        if self.tones:
            # cos(a + b) = cos a cos b - sin a sin b, with a per word and b per lane and tone
            word = np.arange(first_word, first_word + count, dtype=float)[:, None]
            frequency, amplitude, phase = (np.array(values, dtype=float) for values in zip(*self.tones))
            word_angle = 2.0 * np.pi * ((8.0 * frequency * word) % 1.0)
            lane_angle = 2.0 * np.pi * frequency[:, None] * (np.arange(tm.LANES) + self.timing) + phase[:, None]
            basis = np.concatenate([np.cos(word_angle), np.sin(word_angle)], axis=1)
            weights = np.concatenate([amplitude[:, None] * np.cos(lane_angle),
                                      -amplitude[:, None] * np.sin(lane_angle)])
            signal += np.einsum("wt,tl->wl", basis, weights)
        if self.noise:
            signal += self.noise * self.gaussian(first_word, count)
        return signal

    def gaussian(self, first_word, count):
        # Noise is drawn in fixed tiles of words, so that overlapping requests agree.
        tile = 8192
        first_tile = first_word // tile
        last_tile = (first_word + count - 1) // tile
        parts = [np.random.default_rng([self.seed, index + (1 << 30)]).standard_normal((tile, tm.LANES))
                 for index in range(first_tile, last_tile + 1)]
        start = first_word - first_tile * tile
        return np.concatenate(parts)[start:start + count]

    def words(self, first_word, count):
        level = self.gain_error * self.analogue(first_word, count) + self.offset_error
        return np.clip(np.rint(level), tm.SAMPLE_MIN, tm.SAMPLE_MAX).astype(np.int64)


def ideal_coefficients(converter):
    """Coefficients that undo the converter's mismatch, re-centred as the engine keeps them."""
    inverse = 1.0 / converter.gain_error
    gain = tm.GAIN_NOMINAL * inverse / inverse.mean()
    # At zero input mean the output mean gain * (16 offset_error - offset) is equal in every lane.
    level = 16.0 * converter.offset_error.sum() / (1.0 / gain).sum()
    offset = 16.0 * converter.offset_error - level / gain
    skew = converter.timing * 2.0 ** 18
    skew -= skew.mean()
    return gain, offset, skew


class StreamSource:
    """Interleaved samples of one converter per run, as run_block_loop takes them."""

    def __init__(self, converters, block_k, taps=tm.TAPS_CHOSEN):
        self.converters = list(converters)
        self.length = 1 << block_k
        self.half = (taps - 1) // 2

    def __call__(self, first_block, count):
        lead = 2
        margin = 3
        first_word = first_block * self.length - lead - margin
        total = lead + count * self.length + 2 * margin
        done = {}
        streams = []
        for converter in self.converters:
            if id(converter) not in done:
                if converter.static:
                    # A converter without signal gives the same word every cycle.
                    words = np.broadcast_to(converter.words(0, 1), (total, tm.LANES))
                else:
                    words = converter.words(first_word, total)
                stream = words.reshape(-1)
                done[id(converter)] = stream[8 * margin - self.half:len(stream) - 8 * margin + self.half]
            streams.append(done[id(converter)])
        return np.stack(streams)
