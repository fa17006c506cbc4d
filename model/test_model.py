import filecmp
import shutil

import numpy as np
import pytest

from model import fast_loop, gen_cases
from model import tic_model as tm
from model.converter import Converter, StreamSource, dbfs, ideal_coefficients

# h[i] for TAPS 31, typed in from the interface note, section Corrected sample
TAPS_31 = [1014, -493, 313, -219, 159, -118, 87, -64, 46, -32, 21, -12, 7, -3, 1]

STUDY_BLOCKS = 100_000


def fits_unsigned(values, bits):
    values = np.asarray(values)
    return bool(np.all((values >= 0) & (values < (1 << bits))))


# DIFFERENTIATOR AND CORRECTION

def test_differentiator_table():
    assert tm.diff_coefficients(31) == TAPS_31
    for taps in range(tm.TAPS_MIN, tm.TAPS_MAX + 1, 2):
        h = tm.diff_coefficients(taps)
        assert len(h) == (taps - 1) // 2
        assert all(value == 0 or (value > 0) == (i % 2 == 1) for i, value in enumerate(h, start=1))
        # Above TAPS 33 the outermost coefficient rounds to zero.
        assert (h[-1] == 0) == (taps >= 35) and h[-2] != 0
    assert tm.diff_coefficients(33)[:15] != TAPS_31
    for taps in (21, 32, 41):
        with pytest.raises(ValueError):
            tm.diff_coefficients(taps)


def direct_derivative(stream, taps):
    h = tm.diff_coefficients(taps)
    sample = lambda n: int(stream[n]) if 0 <= n < len(stream) else 0
    return [sum(c * (sample(n + i) - sample(n - i)) for i, c in enumerate(h, start=1)) // 256
            for n in range(len(stream))]


def test_derivative_matches_formula():
    rng = np.random.default_rng(1)
    stream = rng.integers(tm.SAMPLE_MIN, tm.SAMPLE_MAX + 1, 400)
    for taps in range(tm.TAPS_MIN, tm.TAPS_MAX + 1, 2):
        assert tm.derivative(stream, taps).tolist() == direct_derivative(stream, taps)
    assert tm.derivative(stream, 31).tolist() != direct_derivative(stream, 29)


def test_correction_matches_formula():
    rng = np.random.default_rng(2)
    count = 5000
    x = rng.integers(tm.SAMPLE_MIN, tm.SAMPLE_MAX + 1, count)
    d = rng.integers(-45000, 45001, count)
    gain = rng.integers(0, 65536, count)
    offset = rng.integers(-32768, 32768, count)
    skew = rng.integers(-32768, 32768, count)
    model = tm.correct(x, d, gain, offset, skew)
    for values in zip(x.tolist(), d.tolist(), gain.tolist(), offset.tolist(), skew.tolist(), model.tolist()):
        sample, slope, g, o, s, z = values
        w = (16 * sample - (s * slope) // 2 ** 16 - o) * g
        assert z == min(max((w + 2 ** 15) // 2 ** 16, -8192), 8191)


def test_nominal_and_bypass_give_four_x():
    rng = np.random.default_rng(3)
    words = rng.integers(tm.SAMPLE_MIN, tm.SAMPLE_MAX + 1, (3000, tm.LANES))
    valid = np.ones(len(words), dtype=bool)
    assert np.array_equal(tm.simulate(words, valid, tm.Coefficients()).cor, 4 * words)
    coefficients = gen_cases.random_coefficients(rng)
    assert np.array_equal(tm.simulate(words, valid, coefficients, tm.Registers(bypass=True)).cor, 4 * words)
    assert not np.array_equal(tm.simulate(words, valid, coefficients).cor, 4 * words)


def test_datapath_widths_at_extremes():
    for taps in range(tm.TAPS_MIN, tm.TAPS_MAX + 1, 2):
        h = tm.diff_coefficients(taps)
        half = len(h)
        # window that drives every pair difference to full scale with the sign of its coefficient
        stream = np.zeros(2 * half + 1, dtype=np.int64)
        for i, value in enumerate(h, start=1):
            stream[half + i] = tm.SAMPLE_MAX if value > 0 else tm.SAMPLE_MIN
            stream[half - i] = tm.SAMPLE_MIN if value > 0 else tm.SAMPLE_MAX
        pairs = tm.pair_differences(stream, taps)
        d_max = int(tm.derivative(stream, taps)[half])
        d_min = int(tm.derivative(-stream - 1, taps)[half])
        assert tm.fits_signed(pairs, tm.DATAPATH_WIDTHS["p"])
        assert not tm.fits_signed(pairs, tm.DATAPATH_WIDTHS["p"] - 1)
        assert tm.fits_signed([d_max, d_min], tm.DATAPATH_WIDTHS["d"])
        assert not tm.fits_signed([d_max, d_min], tm.DATAPATH_WIDTHS["d"] - 1)

        grid = np.array(np.meshgrid([tm.SAMPLE_MIN, tm.SAMPLE_MAX], [d_min, d_max], [0, tm.GAIN_MAX],
                                    [tm.COEF_MIN, tm.COEF_MAX], [tm.COEF_MIN, tm.COEF_MAX])).reshape(5, -1)
        stages = tm.correct_stages(*grid)
        for name in ("e", "xs", "v", "w", "z"):
            assert tm.fits_signed(stages[name], tm.DATAPATH_WIDTHS[name]), (taps, name)
        assert not tm.fits_signed(stages["e"], tm.DATAPATH_WIDTHS["e"] - 1)


# ESTIMATORS

def loop_estimates(z, valid, block_k, notch_every_cycle=True):
    """The estimator read sample by sample from the interface note, section Estimates."""
    held = []
    sums = [[0, 0, 0] for _ in range(tm.LANES)]
    r_last = [int(z[0][lane]) - int(z[0][lane - 1]) for lane in range(tm.LANES)]
    previous_word = z[0]
    count = 0
    for word, flag in zip(z.tolist(), valid.tolist()):
        for lane in range(tm.LANES):
            before = word[lane - 1] if lane else previous_word[7]
            r = word[lane] - before
            q = r - r_last[lane]
            if flag:
                sums[lane][0] += word[lane]
                sums[lane][1] += word[lane] ** 2
                sums[lane][2] += q ** 2
            if flag or notch_every_cycle:
                r_last[lane] = r
        previous_word = word
        count += flag
        if flag and count % (1 << block_k) == 0:
            held.append([[value >> block_k for value in lane] + [1 << block_k] for lane in sums])
            sums = [[0, 0, 0] for _ in range(tm.LANES)]
    return np.array(held)


def test_estimators_match_sample_loop():
    rng = np.random.default_rng(4)
    words, valid = gen_cases.with_gaps(rng, rng.integers(-2048, 2048, (900, tm.LANES)), 0.25)
    coefficients = gen_cases.random_coefficients(rng)
    result = tm.simulate(words, valid, coefficients, tm.Registers(block_k=6))
    assert len(result.estimates) == int(valid.sum()) >> 6
    assert np.array_equal(result.estimates, loop_estimates(result.z, result.valid, 6))
    assert not np.array_equal(result.estimates, loop_estimates(result.z, result.valid, 6, notch_every_cycle=False))


def test_rewired_word_ends_with_own_sample():
    words = np.arange(4 * tm.LANES).reshape(4, tm.LANES) + 1
    assert np.array_equal(tm.rewired(words, 7), words)
    for lane in range(tm.LANES):
        assert np.array_equal(tm.rewired(words, lane)[:, 7], words[:, lane])
    assert tm.rewired(words, 0)[2].tolist() == words[1, 1:].tolist() + [words[2, 0]]
    assert tm.rewired(words, 0)[0].tolist() == [0] * 7 + [1]


def test_neighbour_is_preceding_sample():
    z = np.arange(3 * tm.LANES).reshape(3, tm.LANES) * 7 % 23
    previous = tm.neighbour(z, z_before=99)
    stream = np.concatenate([[99], z.reshape(-1)])
    assert np.array_equal(previous.reshape(-1), stream[:-1])


def test_sums_fit_at_full_scale():
    # bounds of the sums over 2^16 samples with z in [-8192, 8191] and |q| <= 2 * 16383
    s0_low, s0_high = -8192 << 16, 8191 << 16
    s1_high = 8192 ** 2 << 16
    s2_high = (2 * 16383) ** 2 << 16
    assert tm.fits_signed([s0_low, s0_high], 30)
    assert fits_unsigned(s1_high, 43) and fits_unsigned(s2_high, 46)

    # A saturated negative input for a whole block reaches the S1 bound exactly.
    dc = tm.simulate(np.full((1 << 16, tm.LANES), tm.SAMPLE_MIN), np.ones(1 << 16, bool),
                     tm.Coefficients(), tm.Registers(block_k=16))
    assert dc.sums[0, :, 1].tolist() == [s1_high] * tm.LANES
    # The interface note gives 42 bits for S1, one short of this block.
    assert not fits_unsigned(dc.sums[..., 1], 42)

    # rails alternating in time and between lanes drive q to its largest magnitude
    pattern = np.where((np.arange(1 << 16)[:, None] + np.arange(tm.LANES)) % 2, tm.SAMPLE_MIN, tm.SAMPLE_MAX)
    rails = tm.simulate(pattern, np.ones(1 << 16, bool), tm.Coefficients(gain=np.full(tm.LANES, tm.GAIN_MAX)),
                        tm.Registers(block_k=16))
    assert np.abs(rails.q).max() == 2 * 16383

    tone = next(case for case in gen_cases.build_cases() if case.name == "r2_nyquist_k16")
    nyquist = tm.simulate(np.tile(tone.words, (tone.repeat, 1)), np.ones(25 * tone.repeat, bool),
                          tm.Coefficients(), tone.registers)
    for result in (dc, rails, nyquist):
        sums = result.sums
        assert tm.fits_signed(sums[..., 0], 30) and fits_unsigned(sums[..., 1], 43)
        assert fits_unsigned(sums[..., 2], 46)
        # 16-bit low parts leave upper parts that fit 32 bits, and so do the held estimates.
        assert fits_unsigned(sums[..., 1:] >> 16, 32) and tm.fits_signed(sums[..., 0] >> 16, 32)
        assert tm.fits_signed(result.estimates[..., 0], 32) and fits_unsigned(result.estimates[..., 1:], 32)

    # a plain 32-bit accumulator of the squares wraps on the full-scale tone
    assert not fits_unsigned(nyquist.sums[..., 1:], 32)


def test_small_signal_skew_estimate_is_nonzero():
    case = next(case for case in gen_cases.build_cases() if case.name == "small_tone_k10")
    result = tm.simulate(case.words, case.valid, case.coefficients, case.registers)
    assert len(result.estimates) == 3
    assert np.all(result.estimates[..., 2] > 0)
    # squares cut to their upper 16 bits, as an earlier plan had it, lose the estimate
    cut = tm.simulate(case.words, case.valid, case.coefficients, case.registers,
                      square=lambda value: (value * value) >> 16)
    assert np.all(cut.estimates[..., 2] == 0)


# CALIBRATION RULE

def rule_round(estimates, gain, offset, skew, integ, registers):
    """The rule read step by step from the interface note, section Calibration rule."""
    gain, offset, skew, integ = list(gain), list(offset), list(skew), list(integ)
    sat = lambda value, low, high: max(low, min(high, value))
    t = [[0] * 3 for _ in range(8)]
    for s in range(3):
        m = sum(estimates[k][s] for k in range(8)) // 8
        for k in range(8):
            difference = estimates[k][s] - m
            t[k][s] = 1 if difference > registers.dead_zone[s] else -1 if difference < -registers.dead_zone[s] else 0
    if registers.cal_en & 1:
        offset = [sat(offset[k] + t[k][0] * registers.step_offset, -32768, 32767) for k in range(8)]
    if registers.cal_en & 2:
        gain = [sat(gain[k] - t[k][1] * registers.step_gain, 0, 65535) for k in range(8)]
    if registers.cal_en & 4:
        threshold = registers.skew_thr or 1
        for k in range(8):
            integ[k] = sat(integ[k] + t[k][2], -32768, 32767)
            if integ[k] >= threshold:
                skew[k] = sat(skew[k] + registers.step_skew, -32768, 32767)
                integ[k] = 0
            if integ[k] <= -threshold:
                skew[k] = sat(skew[k] - registers.step_skew, -32768, 32767)
                integ[k] = 0
    for bit, values, nominal, low, high in ((1, offset, 0, -32768, 32767), (2, gain, 16384, 0, 65535),
                                            (4, skew, 0, -32768, 32767)):
        if registers.cal_en & bit:
            c = sum(values) // 8 - nominal
            values[:] = [sat(value - c, low, high) for value in values]
    return gain, offset, skew, integ


def random_round_inputs(rng):
    extreme = rng.random() < 0.3
    registers = tm.Registers(cal_en=int(rng.integers(0, 8)), step_offset=int(rng.choice([1, 3, 700, 65535])),
                             step_gain=int(rng.choice([1, 5, 900, 65535])), step_skew=int(rng.choice([1, 7, 65535])),
                             dead_zone=tuple(int(v) for v in rng.choice([0, 1, 50, 4000], 3)),
                             skew_thr=int(rng.integers(0, 7)))
    low, high = (30000, 65536) if extreme else (15000, 18000)
    coefficients = tm.Coefficients(gain=rng.integers(low, high, 8) if not extreme else rng.integers(0, 65536, 8),
                                   offset=rng.integers(-32768, 32768, 8) if extreme else rng.integers(-300, 300, 8),
                                   skew=rng.integers(-32768, 32768, 8) if extreme else rng.integers(-3000, 3000, 8),
                                   integ=rng.integers(-6, 7, 8))
    estimates = np.stack([rng.integers(-8192, 8192, 8), rng.integers(0, 1 << 26, 8),
                          rng.integers(0, 1 << 30, 8)], axis=-1)
    if rng.random() < 0.3:
        estimates[:4] = estimates[4:]
    return estimates, coefficients, registers


def test_calibration_round_matches_rule():
    rng = np.random.default_rng(5)
    differences = 0
    for _ in range(3000):
        estimates, coefficients, registers = random_round_inputs(rng)
        lists = [c.tolist() for c in (coefficients.gain, coefficients.offset, coefficients.skew, coefficients.integ)]
        rule = [list(values) for values in rule_round(estimates.tolist(), *lists, registers)]
        model = tm.calibration_round(estimates, coefficients, registers)
        assert [model.gain.tolist(), model.offset.tolist(), model.skew.tolist(), model.integ.tolist()] == rule
        broken = tm.calibration_round(estimates, coefficients, registers, recentre=False)
        differences += [broken.gain.tolist(), broken.offset.tolist(), broken.skew.tolist()] != rule[:3]
    assert differences > 0


def test_recentring_holds_the_mean():
    rng = np.random.default_rng(6)
    registers = tm.Registers(cal_en=7, step_offset=5, step_gain=5, step_skew=5, skew_thr=1)
    coefficients = gen_cases.random_coefficients(rng)
    for _ in range(500):
        estimates = np.stack([rng.integers(-100, 100, 8), rng.integers(0, 1000, 8), rng.integers(0, 1000, 8)], -1)
        coefficients = tm.calibration_round(estimates, coefficients, registers)
        for values, nominal in ((coefficients.gain, 16384), (coefficients.offset, 0), (coefficients.skew, 0)):
            assert nominal <= values.mean() < nominal + 1


# BLOCK-LEVEL LOOP

def loop_runs():
    rng = np.random.default_rng(7)
    converters = [Converter(noise=300.0, seed=1), Converter(),
                  Converter(tones=[(0.11, dbfs(-6), 0.2)], noise=5.0, gain_error=1 + rng.uniform(-0.1, 0.1, 8),
                            offset_error=rng.uniform(-20, 20, 8), timing=rng.uniform(-0.02, 0.02, 8), seed=2)]
    converters += converters
    coefficients = [tm.Coefficients(), tm.Coefficients(gain=np.full(8, 65535), offset=np.full(8, -32768)),
                    gen_cases.random_coefficients(rng), gen_cases.random_coefficients(rng), tm.Coefficients(),
                    tm.Coefficients(skew=np.full(8, 32767))]
    return converters, coefficients


def same_coefficients(first, second):
    return all(np.array_equal(getattr(a, name), getattr(b, name))
               for a, b in zip(first, second) for name in ("gain", "offset", "skew", "integ"))


def test_compiled_loop_matches_reference():
    converters, coefficients = loop_runs()
    registers = tm.Registers(block_k=6, cal_en=7, step_offset=3, step_gain=9, step_skew=40,
                             dead_zone=(1, 2000, 500), skew_thr=2)
    for lag in (0, 1):
        options = dict(lag=lag, recentre=[1, 1, 1, 1, 0, 1], estimate_raw=[0, 0, 0, 0, 0, 1], chunk=150)
        source = StreamSource(converters, registers.block_k)
        reference = tm.run_block_loop(source, coefficients, registers, 400, **options)
        compiled = fast_loop.run_block_loop(source, coefficients, registers, 400, **options)
        assert same_coefficients(reference.coefficients, compiled.coefficients)
        assert np.array_equal(reference.estimates, compiled.estimates)
        assert np.array_equal(reference.mean_deviation, compiled.mean_deviation)
        assert all(same_coefficients(a, b) for a, b in zip(reference.history, compiled.history))

    changed = tm.Registers(**{**registers.__dict__, "step_gain": 8})
    other = fast_loop.run_block_loop(source, coefficients, changed, 400, **options)
    assert not same_coefficients(reference.coefficients, other.coefficients)


def test_cal_hold_drops_rounds_during_capture():
    converters, coefficients = loop_runs()
    registers = tm.Registers(block_k=6, cal_en=7, step_offset=3, step_gain=9, step_skew=40, skew_thr=1)
    held = tm.Registers(**{**registers.__dict__, "cal_hold": True})
    source = StreamSource(converters, registers.block_k)
    capture = range(10, 20)

    def run(settings, blocks=()):
        return tm.run_block_loop(source, coefficients, settings, 21, chunk=1, capture_blocks=blocks)

    # cal_hold clear, or no capture: every block gives its round
    free = run(registers)
    for other in (run(registers, capture), run(held)):
        assert all(same_coefficients(a, b) for a, b in zip(free.history, other.history))

    hold = run(held, capture)
    assert all(same_coefficients(a, b) for a, b in zip(free.history[:10], hold.history[:10]))
    for block in capture:
        assert same_coefficients(hold.history[block], hold.history[9])
    assert not same_coefficients(free.history[19], free.history[9])

    # The first block after the capture gives its round from its own estimates.
    resumed = [tm.calibration_round(estimates, before, registers)
               for estimates, before in zip(hold.estimates, hold.history[19])]
    assert same_coefficients(hold.history[20], resumed)
    assert not same_coefficients(hold.history[20], hold.history[19])
    assert not np.array_equal(hold.estimates, free.estimates)

    assert tm.round_granted(registers, True) and not tm.round_granted(held, True)
    assert tm.round_granted(held, False) and not tm.round_granted(tm.Registers(cal_hold=True), False)


@pytest.fixture(scope="module")
def study():
    """10^5 blocks of 64 words with the reset steps and threshold and every set enabled.

    Runs: matched lanes with noise, a zero input, a zero input with sub-ADC
    offsets, random mismatches with a two-tone input, then two broken variants,
    the first without re-centring and the second with estimates that do not
    depend on the coefficients.
    """
    rng = np.random.default_rng(2024)
    noise = Converter(noise=400.0, seed=11)
    offsets = Converter(offset_error=rng.uniform(-10, 10, 8))
    mismatched = Converter(tones=[(0.0731, dbfs(-9), 0.3), (0.2113, dbfs(-9), 1.1)], noise=2.0,
                           gain_error=1 + rng.uniform(-0.05, 0.05, 8), offset_error=rng.uniform(-10, 10, 8),
                           timing=rng.uniform(-2000, 2000, 8) / 2 ** 18, seed=12)
    converters = [noise, Converter(), offsets, mismatched, noise, mismatched]
    registers = tm.Registers(block_k=6, cal_en=7)
    result = fast_loop.run_block_loop(StreamSource(converters, registers.block_k),
                                      [tm.Coefficients() for _ in converters], registers, STUDY_BLOCKS, lag=1,
                                      recentre=[1, 1, 1, 1, 0, 1], estimate_raw=[0, 0, 0, 0, 0, 1], chunk=5000)
    return result, registers, ideal_coefficients(mismatched)


def mean_within_one_step(result, run, registers):
    steps = np.array([registers.step_gain, registers.step_offset, registers.step_skew])
    return bool(np.all(result.mean_deviation[run] <= steps))


def rms(values):
    return float(np.sqrt(np.mean(np.square(np.asarray(values, dtype=float)))))


def convergence(result, run, targets):
    """Remaining RMS error of gain, offset and skew as a fraction of the error at nominal coefficients."""
    final = result.coefficients[run]
    nominal = (tm.GAIN_NOMINAL, 0, 0)
    return [rms(value - target) / rms(origin - target)
            for value, target, origin in zip((final.gain, final.offset, final.skew), targets, nominal)]


def test_study_means_stay_within_one_step(study):
    result, registers, _ = study
    assert result.history_blocks[-1] == STUDY_BLOCKS
    for run in range(4):
        assert mean_within_one_step(result, run, registers)
    assert not mean_within_one_step(result, 4, registers)


def test_study_mismatches_converge(study):
    result, _, targets = study
    assert max(convergence(result, 3, targets)) < 0.2
    assert min(convergence(result, 5, targets)) > 1.0


# CASE FILES

def read_values(path):
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    repeat = 1
    if lines and lines[0].startswith("repeat "):
        repeat = int(lines.pop(0).split()[1], 16)
    return lines, repeat


def parse_hex(text, digits):
    if len(text) != digits:
        raise ValueError(f"expected {digits} hexadecimal digits, got {text!r}")
    return int(text, 16)


def replay(folder, name):
    """Read a case as the testbench does and check its results against the model."""
    coefficients = tm.Coefficients()
    registers = tm.Registers()
    for line in read_values(folder / f"{name}.regs")[0]:
        address, data = (parse_hex(part, digits) for part, digits in zip(line.split(), (4, 8)))
        if 0x1000 <= address < 0x1200:
            lane, half = (address & 0xFF) >> 1, address & 1
            assert lane < 8, "only band 0 is written"
            fields = (coefficients.gain, coefficients.offset) if half == 0 else (coefficients.skew, coefficients.integ)
            fields[0][lane] = data & 0xFFFF if half == 0 else tm.signed(data, 16)
            fields[1][lane] = tm.signed(data >> 16, 16)
        elif address == 0x0004:
            registers.bypass, registers.cap_raw, registers.cal_hold = bool(data & 1), bool(data & 2), bool(data & 4)
        elif address == 0x0005:
            registers.block_k = data
        elif address == 0x0006:
            registers.cal_en = data
    lines, repeat = read_values(folder / f"{name}.stim")
    valid = np.array([parse_hex(line.split()[0], 1) for line in lines], dtype=bool)
    words = np.array([tm.unpack_samples(parse_hex(line.split()[1], 24), 12) for line in lines])
    result = tm.simulate(np.tile(words, (repeat, 1)), np.tile(valid, repeat), coefficients, registers)
    expected = folder / f"{name}.exp"
    if expected.exists():
        lines = read_values(expected)[0]
        assert 0 < len(lines) <= len(result.cor)
        assert [tm.unpack_samples(parse_hex(line, 28), 14) for line in lines] == result.cor[:len(lines)].tolist()
    estimates = folder / f"{name}.est"
    if estimates.exists():
        lines = read_values(estimates)[0]
        held = [[parse_hex(word, 8) for word in line.split()] for line in lines]
        assert held == [[tm.estimate_register(value) for value in block.reshape(-1)] for block in result.estimates]
    return len(result.cor)


def test_case_files_replay():
    folder = gen_cases.CASES_FOLDER
    names = sorted(path.stem for path in folder.glob("*.stim"))
    assert names == sorted(case.name for case in gen_cases.build_cases())
    for name in names:
        assert replay(folder, name) > 0
        for path in folder.glob(f"{name}.*"):
            assert path.read_text().splitlines()[0] == gen_cases.HEADER
    with pytest.raises(ValueError):
        parse_hex("123", 4)


def case_files(folder):
    return sorted(path.name for path in folder.iterdir() if path.is_file() and path.suffix != ".rst")


def changed_files(first, second):
    names, other = case_files(first), case_files(second)
    _, mismatch, errors = filecmp.cmpfiles(first, second, names, shallow=False)
    return sorted(set(mismatch + errors) | set(names) ^ set(other))


def test_case_files_are_current(tmp_path, monkeypatch):
    monkeypatch.setattr("sys.argv", ["gen_cases", "--out", str(tmp_path / "cases")])
    gen_cases.main()
    assert changed_files(gen_cases.CASES_FOLDER, tmp_path / "cases") == []

    copy = tmp_path / "copy"
    shutil.copytree(gen_cases.CASES_FOLDER, copy)
    with open(copy / "impulse.exp", "a") as file:
        file.write("0" * 28 + "\n")
    assert changed_files(copy, tmp_path / "cases") == ["impulse.exp"]
