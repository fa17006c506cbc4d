import math
from dataclasses import dataclass, field

import numpy as np

# NUMBER FORMATS
LANES = 8
SAMPLE_MIN = -2048
SAMPLE_MAX = 2047
OUT_MIN = -8192
OUT_MAX = 8191
GAIN_NOMINAL = 16384
GAIN_MIN = 0
GAIN_MAX = 65535
COEF_MIN = -32768
COEF_MAX = 32767
TAPS_MIN = 23
TAPS_MAX = 39
TAPS_CHOSEN = 39
BLOCK_K_MIN = 6
BLOCK_K_MAX = 16
BLOCK_K_RESET = 10

# Word widths that the interface note gives for each datapath quantity
DATAPATH_WIDTHS = {"p": 13, "d": 17, "e": 16, "xs": 18, "v": 19, "w": 35, "z": 14}

# Invalid words around a stream, enough for the widest window (three words)
# plus one word whose whole window is zero.
STREAM_PAD = 4

CAL_OFFSET = 1
CAL_GAIN = 2
CAL_SKEW = 4


def diff_coefficients(taps=TAPS_CHOSEN):
    if taps % 2 == 0 or not TAPS_MIN <= taps <= TAPS_MAX:
        raise ValueError(f"TAPS must be odd and from {TAPS_MIN} to {TAPS_MAX}, not {taps}")
    coefficients = []
    for i in range(1, (taps - 1) // 2 + 1):
        magnitude = 1024 * math.cos(math.pi * i / (taps + 1)) ** 2 / i + 0.5
        # Refuse a value so close to an integer that floating point could round it either way.
        if abs(magnitude - round(magnitude)) < 1e-9:
            raise ArithmeticError(f"h[{i}] of TAPS {taps} lies on a rounding tie")
        coefficients.append((-1) ** (i + 1) * math.floor(magnitude))
    return coefficients


def signed(value, bits):
    value = int(value) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


def fits_signed(values, bits):
    values = np.asarray(values)
    return bool(np.all((values >= -(1 << (bits - 1))) & (values < (1 << (bits - 1)))))


# DIFFERENTIATOR

def derivative_kernel(taps=TAPS_CHOSEN):
    h = diff_coefficients(taps)
    return np.array([-value for value in reversed(h)] + [0] + h, dtype=np.int64)


def derivative_interior(extended, taps=TAPS_CHOSEN):
    # d of extended[M:-M], with M samples on each side as the window's edges
    extended = np.asarray(extended, dtype=np.int64)
    return np.correlate(extended, derivative_kernel(taps), "valid") >> 8


def derivative(stream, taps=TAPS_CHOSEN):
    half = (taps - 1) // 2
    return derivative_interior(np.pad(np.asarray(stream, dtype=np.int64), half), taps)


def pair_differences(stream, taps=TAPS_CHOSEN):
    half = (taps - 1) // 2
    padded = np.pad(np.asarray(stream, dtype=np.int64), half)
    count = len(padded) - 2 * half
    return np.stack([padded[half + i:half + i + count] - padded[half - i:half - i + count]
                     for i in range(1, half + 1)])


# CORRECTION

def correct_stages(x, d, gain, offset, skew):
    x = np.asarray(x, dtype=np.int64)
    d = np.asarray(d, dtype=np.int64)
    e = (np.asarray(skew, dtype=np.int64) * d) >> 16
    xs = 16 * x - e
    v = xs - np.asarray(offset, dtype=np.int64)
    w = v * np.asarray(gain, dtype=np.int64)
    z = np.clip((w + (1 << 15)) >> 16, OUT_MIN, OUT_MAX)
    return {"d": d, "e": e, "xs": xs, "v": v, "w": w, "z": z}


def correct(x, d, gain, offset, skew, bypass=False):
    if bypass:
        return 4 * np.asarray(x, dtype=np.int64)
    return correct_stages(x, d, gain, offset, skew)["z"]


@dataclass
class Coefficients:
    gain: np.ndarray = field(default_factory=lambda: np.full(LANES, GAIN_NOMINAL, dtype=np.int64))
    offset: np.ndarray = field(default_factory=lambda: np.zeros(LANES, dtype=np.int64))
    skew: np.ndarray = field(default_factory=lambda: np.zeros(LANES, dtype=np.int64))
    integ: np.ndarray = field(default_factory=lambda: np.zeros(LANES, dtype=np.int64))

    def __post_init__(self):
        for name in ("gain", "offset", "skew", "integ"):
            setattr(self, name, np.array(getattr(self, name), dtype=np.int64))

    def copy(self):
        return Coefficients(self.gain.copy(), self.offset.copy(), self.skew.copy(), self.integ.copy())

    def store_entry(self, lane):
        # 64-bit store entry: gain [15:0], offset [31:16], skew [47:32], integrator [63:48]
        fields = (self.gain[lane], self.offset[lane], self.skew[lane], self.integ[lane])
        return sum((int(value) & 0xFFFF) << (16 * position) for position, value in enumerate(fields))


@dataclass
class Registers:
    bypass: bool = False
    cap_raw: bool = False
    cal_hold: bool = False              # from release 1.4
    block_k: int = BLOCK_K_RESET
    cal_en: int = 0
    step_offset: int = 1
    step_gain: int = 1
    step_skew: int = 1
    dead_zone: tuple = (0, 0, 0)
    skew_thr: int = 4


# ESTIMATORS

def neighbour(z, z_before=None):
    # Preceding channel in time: lane k - 1 of the same word, lane 7 of the previous word for lane 0
    z = np.asarray(z)
    previous = np.empty_like(z)
    previous[..., 1:] = z[..., :-1]
    previous[..., 1:, 0] = z[..., :-1, 7]
    previous[..., 0, 0] = z[..., 0, 7] if z_before is None else z_before
    return previous


def notch(r, r_before=None):
    r = np.asarray(r)
    r_last = np.empty_like(r)
    r_last[..., 1:, :] = r[..., :-1, :]
    r_last[..., 0, :] = r[..., 0, :] if r_before is None else r_before
    return r - r_last


def block_sums(z, q, valid, block_k, square=None):
    square = square or (lambda value: value * value)
    z_valid = np.asarray(z)[valid]
    q_valid = np.asarray(q)[valid]
    length = 1 << block_k
    blocks = len(z_valid) >> block_k
    z_blocks = z_valid[:blocks * length].reshape(blocks, length, LANES)
    q_blocks = q_valid[:blocks * length].reshape(blocks, length, LANES)
    return np.stack([z_blocks.sum(axis=1),
                     square(z_blocks).sum(axis=1),
                     square(q_blocks).sum(axis=1)], axis=-1)


def held_estimates(sums, block_k):
    sums = np.asarray(sums, dtype=np.int64)
    count = np.full(sums.shape[:-1] + (1,), 1 << block_k, dtype=np.int64)
    return np.concatenate([sums >> block_k, count], axis=-1)


def estimate_register(value):
    return int(value) & 0xFFFFFFFF


# LANE AND TOP STREAM

@dataclass
class StreamResult:
    valid: np.ndarray
    z: np.ndarray
    cor: np.ndarray
    capture: np.ndarray
    sums: np.ndarray
    estimates: np.ndarray
    q: np.ndarray


def simulate(words, valid, coefficients, registers=None, taps=TAPS_CHOSEN, square=None):
    registers = registers or Registers()
    if not BLOCK_K_MIN <= registers.block_k <= BLOCK_K_MAX:
        raise ValueError("BLOCK.k lies from 6 to 16")
    words = np.asarray(words, dtype=np.int64).reshape(-1, LANES)
    valid = np.asarray(valid, dtype=bool).reshape(-1)
    if words.min(initial=0) < SAMPLE_MIN or words.max(initial=0) > SAMPLE_MAX:
        raise ValueError("samples must be 12-bit two's complement")
    words = np.where(valid[:, None], words, 0)
    pad = np.zeros((STREAM_PAD, LANES), dtype=np.int64)
    words = np.vstack([pad, words, pad])
    valid = np.concatenate([np.zeros(STREAM_PAD, bool), valid, np.zeros(STREAM_PAD, bool)])

    d = derivative(words.reshape(-1), taps).reshape(-1, LANES)
    z = correct(words, d, coefficients.gain, coefficients.offset, coefficients.skew, registers.bypass)

    # Invalid cycles keep the z that the free-running pipeline computes there,
    # because r_last takes r of every cycle. The first pad word has an all-zero
    # window, so it stands for the idle cycles before the stream.
    q = notch(z - neighbour(z))
    sums = block_sums(z, q, valid, registers.block_k, square)
    capture = words if registers.cap_raw else z
    return StreamResult(valid=valid, z=z, cor=z[valid], capture=capture[valid], sums=sums,
                        estimates=held_estimates(sums, registers.block_k), q=q)


def rewired(words, lane):
    # smp_data of a lane: slot j holds interleaved sample 8t + lane - 7 + j, the lane's own sample in slot 7
    words = np.asarray(words, dtype=np.int64).reshape(-1, LANES)
    stream = np.concatenate([np.zeros(LANES, dtype=np.int64), words.reshape(-1)])
    index = lane + 1 + LANES * np.arange(len(words))[:, None] + np.arange(LANES)
    return stream[index]


def pack_samples(samples, bits):
    mask = (1 << bits) - 1
    return sum((int(value) & mask) << (bits * lane) for lane, value in enumerate(samples))


def unpack_samples(word, bits, count=LANES):
    return [signed(word >> (bits * lane), bits) for lane in range(count)]


# CALIBRATION ENGINE

def saturate(value, low=COEF_MIN, high=COEF_MAX):
    return low if value < low else high if value > high else value


def signs(values, dead_zone):
    mean = sum(values) // LANES
    return [1 if value - mean > dead_zone else -1 if value - mean < -dead_zone else 0 for value in values]


def recentred(values, nominal, low, high):
    shift = sum(values) // LANES - nominal
    return [saturate(value - shift, low, high) for value in values]


def calibration_lists(estimates, gain, offset, skew, integ, registers, recentre=True):
    # one round on lists of Python integers, estimates[lane][s] with s = 0 offset, 1 gain, 2 skew
    enabled = registers.cal_en
    offset_sign, gain_sign, skew_sign = (signs([int(row[s]) for row in estimates], registers.dead_zone[s])
                                         for s in range(3))
    gain, offset, skew, integ = list(gain), list(offset), list(skew), list(integ)

    if enabled & CAL_OFFSET:
        offset = [saturate(value + sign * registers.step_offset) for value, sign in zip(offset, offset_sign)]
    if enabled & CAL_GAIN:
        gain = [saturate(value - sign * registers.step_gain, GAIN_MIN, GAIN_MAX)
                for value, sign in zip(gain, gain_sign)]
    if enabled & CAL_SKEW:
        threshold = max(registers.skew_thr & 0xFFFF, 1)
        for lane in range(LANES):
            integ[lane] = saturate(integ[lane] + skew_sign[lane])
            if integ[lane] >= threshold:
                skew[lane] = saturate(skew[lane] + registers.step_skew)
                integ[lane] = 0
            elif integ[lane] <= -threshold:
                skew[lane] = saturate(skew[lane] - registers.step_skew)
                integ[lane] = 0

    if recentre and enabled & CAL_OFFSET:
        offset = recentred(offset, 0, COEF_MIN, COEF_MAX)
    if recentre and enabled & CAL_GAIN:
        gain = recentred(gain, GAIN_NOMINAL, GAIN_MIN, GAIN_MAX)
    if recentre and enabled & CAL_SKEW:
        skew = recentred(skew, 0, COEF_MIN, COEF_MAX)
    return gain, offset, skew, integ


def round_granted(registers, capture_busy):
    return registers.cal_en != 0 and not (registers.cal_hold and capture_busy)


def calibration_round(estimates, coefficients, registers, recentre=True):
    lists = (coefficients.gain.tolist(), coefficients.offset.tolist(),
             coefficients.skew.tolist(), coefficients.integ.tolist())
    return Coefficients(*calibration_lists(np.asarray(estimates).tolist(), *lists, registers, recentre))


# BLOCK-LEVEL CALIBRATION LOOP

@dataclass
class LoopResult:
    coefficients: list                  # one Coefficients per run
    mean_deviation: np.ndarray          # largest |eight-lane mean - nominal| of any round, [run, gain/offset/skew]
    history_blocks: list
    history: list                       # [sample][run] Coefficients
    estimates: np.ndarray               # [run, lane, s] of the last block


def run_block_loop(source, coefficients, registers, blocks, lag=0, recentre=True, estimate_raw=False,
                   taps=TAPS_CHOSEN, chunk=1000, capture_blocks=()):
    """Run one calibration round after every block of 2^K valid words, for several runs.

    coefficients holds one Coefficients per run. source(first_block, count)
    gives each run's interleaved samples, shaped [run, sample], from M samples
    before the two words that precede the blocks to M samples after them, for
    an unbroken valid stream. With lag 1 a round's result reaches the lanes one
    block late, the worst case of the round timing at the shortest block.
    recentre and estimate_raw take a flag per run; estimate_raw takes the
    estimates at nominal coefficients. capture_blocks lists the blocks, counted
    from 0, at whose grant point a capture is under way; with CTRL.cal_hold set
    they give no round. Every sample is evaluated exactly.
    """
    runs = len(coefficients)
    capture_blocks = set(capture_blocks)
    recentre = np.broadcast_to(recentre, (runs,)).tolist()
    estimate_raw = np.broadcast_to(estimate_raw, (runs,)).tolist()
    length = 1 << registers.block_k
    half = (taps - 1) // 2
    current = [c.copy() for c in coefficients]
    previous = [c.copy() for c in coefficients]
    z_before = [0] * runs
    r_before = [np.zeros(LANES, dtype=np.int64)] * runs
    deviation = np.zeros((runs, 3))
    nominal = np.array([GAIN_NOMINAL, 0, 0])
    estimates = np.zeros((runs, LANES, 3), dtype=np.int64)
    history_blocks, history = [], []

    def lanes(run):
        if estimate_raw[run]:
            return Coefficients()
        return previous[run] if lag else current[run]

    for first in range(0, blocks, chunk):
        count = min(chunk, blocks - first)
        stream = source(first, count)
        for run in range(runs):
            d = derivative_interior(stream[run], taps).reshape(-1, LANES)
            x = stream[run, half:-half].reshape(-1, LANES)
            if first == 0:
                # the two leading words give lane 7's last z and every lane's last r
                active = lanes(run)
                z = correct(x[:2], d[:2], active.gain, active.offset, active.skew)
                r = z - neighbour(z, 0)
                z_before[run], r_before[run] = z[-1, 7], r[-1]
            for block in range(count):
                words = slice(2 + block * length, 2 + (block + 1) * length)
                active = lanes(run)
                z = correct(x[words], d[words], active.gain, active.offset, active.skew)
                r = z - neighbour(z, z_before[run])
                q = notch(r, r_before[run])
                z_before[run], r_before[run] = z[-1, 7], r[-1]
                sums = np.stack([z.sum(axis=0), (z * z).sum(axis=0), (q * q).sum(axis=0)], axis=-1)
                estimates[run] = sums >> registers.block_k
                previous[run] = current[run]
                if round_granted(registers, first + block in capture_blocks):
                    current[run] = calibration_round(estimates[run], current[run], registers, recentre[run])
                means = np.array([current[run].gain.mean(), current[run].offset.mean(),
                                  current[run].skew.mean()])
                deviation[run] = np.maximum(deviation[run], np.abs(means - nominal))
        history_blocks.append(first + count)
        history.append([c.copy() for c in current])
    return LoopResult(current, deviation, history_blocks, history, estimates)
