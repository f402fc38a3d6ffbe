#!/usr/bin/env python3
"""Reference model self-checks."""

import cmath
import math
import os
import random
import sys
import time
from contextlib import contextmanager
from fractions import Fraction

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import gen_tables  # noqa: E402
from model import rmf_model as rm  # noqa: E402

PHASE_TARGET_BITS = 13
FFT_TOLERANCE_LSB = 4.0
SINCOS_TOLERANCE_LSB = 2.0
MAG_TOLERANCE_LSB = 2.5

passed = 0
failed = 0


def report(name, ok, detail):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


def run(name, check, *args):
    try:
        ok, detail = check(*args)
    except rm.FormatOverflow as error:
        ok, detail = False, f"format overflow, {error}"
    report(name, ok, detail)


def run_negative(name, check, *args):
    try:
        ok, detail = check(*args)
    except rm.FormatOverflow as error:
        ok, detail = False, f"format overflow, {error}"
    verdict = "rejected as it must be" if not ok else "NOT rejected"
    report(f"{name} (negative)", not ok, f"{verdict}, {detail}")


@contextmanager
def patched(owner, attribute, value):
    saved = getattr(owner, attribute)
    setattr(owner, attribute, value)
    try:
        yield
    finally:
        setattr(owner, attribute, saved)


def bitrev_dft(values):
    """Float DFT scaled by 1/64, returned in the FFT's output slot order."""
    spectrum = []
    for k in range(64):
        total = 0j
        for n, (re, im) in enumerate(values):
            total += complex(re, im) * cmath.exp(-2j * math.pi * n * k / 64)
        spectrum.append(total / 64)
    return [spectrum[rm.beam_of_slot(p)] for p in range(64)]


def random_disc(rng, radius):
    magnitude = radius * math.sqrt(rng.random())
    angle = 2 * math.pi * rng.random()
    return math.floor(magnitude * math.cos(angle)), math.floor(magnitude * math.sin(angle))


# Package

def check_package(text=None):
    path = os.path.join(ROOT, gen_tables.OUTPUT)
    if text is None:
        with open(path) as handle:
            text = handle.read()
    ok = text == gen_tables.render()
    return ok, f"{gen_tables.OUTPUT} {'matches' if ok else 'differs from'} the generator"


# FFT against a float DFT

def fft_frames(W, rng):
    full = 1 << (W - 1)
    frames = [[random_disc(rng, 0.70 * full) for _ in range(64)] for _ in range(60)]
    for n in (0, 1, 31, 32, 63):
        frames.append([(full - 1, 0) if m == n else (0, 0) for m in range(64)])
    for k in (0, 1, 5, 32, 47, 63):
        tone = [cmath.rect(0.70 * full, 2 * math.pi * n * k / 64) for n in range(64)]
        frames.append([(math.floor(z.real), math.floor(z.imag)) for z in tone])
    return frames


def check_fft(W, twiddles=None):
    rng = random.Random(100 + W)
    worst = 0.0
    total = 0.0
    squares = 0.0
    count = 0
    frames = fft_frames(W, rng)
    for frame in frames:
        model = rm.fft64(frame, W, twiddles=twiddles)
        for (re, im), exact in zip(model, bitrev_dft(frame)):
            for error in (re - exact.real, im - exact.imag):
                worst = max(worst, abs(error))
                total += error
                squares += error * error
                count += 1
    rms = math.sqrt(squares / count)
    detail = (f"W = {W}, {len(frames)} frames, worst {worst:.2f} LSB, mean {total / count:+.2f} LSB, "
              f"rms {rms:.2f} LSB, limit {FFT_TOLERANCE_LSB}")
    return worst <= FFT_TOLERANCE_LSB, detail


def flipped_twiddles(W):
    return [(re, -im) for re, im in rm.twiddle_table(W)]


# Sine and cosine

def check_sincos(W, x0=None, atan=None):
    if x0 is None and atan is None:
        phasors = [rm.sincos(theta << (26 - W), W) for theta in range(1 << (W + 2))]
    else:
        x0 = rm.cordic_x0(W) if x0 is None else x0
        phasors = [rm.cordic_phasor(theta, W, x0, atan) for theta in range(1 << (W + 2))]
    limit = (1 << (W - 1)) - 1
    amplitude = rm.cordic_x0(W) * rm.cordic_gain(W + 2) / 8
    peak = 0
    worst = 0.0
    for theta, (c, s) in enumerate(phasors):
        angle = 2 * math.pi * theta / (1 << (W + 2))
        peak = max(peak, abs(c), abs(s))
        worst = max(worst, abs(c - amplitude * math.cos(angle)), abs(s - amplitude * math.sin(angle)))
    ok = peak <= limit and worst <= SINCOS_TOLERANCE_LSB and phasors[0][0] == limit
    detail = (f"W = {W}, {len(phasors)} phases, peak {peak} (limit {limit}), phasor(0) {phasors[0]}, "
              f"worst error {worst:.2f} LSB of amplitude {amplitude:.2f}")
    return ok, detail


def wrong_atan(W):
    table = list(rm.cordic_atan_table(W))
    table[1] += 40
    return table


# Full-scale cases

FULL_SCALE_SAMPLES = [(32767, 0), (32767, 32767), (0, 32767), (-32768, 32767),
                      (-32768, 0), (-32768, -32768), (0, -32768), (32767, -32768)]


def check_full_scale_cmul(W, table=None):
    limit = 1 << (W - 1)
    table = rm.sincos_table(W) if table is None else table
    peak = 0
    for i, q in FULL_SCALE_SAMPLES:
        word = rm.pack_sample(i, q)
        for c, s in table:
            re, im = rm.cmul(word, c, s, W)
            peak = max(peak, abs(re), abs(im))
    return True, f"W = {W}, {8 * len(table)} products, peak component {peak} of {limit}"


def full_scale_window(start, step):
    """Full-scale samples whose phase advances by step eighths of a turn per element."""
    samples = []
    for element in range(64):
        sample = rm.pack_sample(*FULL_SCALE_SAMPLES[(start + element * step) % 8])
        samples.extend([sample] * 32)
    return samples


def check_full_scale_chain(W):
    cfg = rm.Config(0, 0, 0, 1 << 16, 0, 1)
    peak = 0
    for step in range(8):
        for phase_step in range(8):
            seeds = (0, phase_step << 25, 0)
            column = [rm.pack_sample(*FULL_SCALE_SAMPLES[(e * step) % 8]) for e in range(64)]
            beams = rm.partition_bin(column, seeds, W)
            peak = max(peak, max(max(abs(re), abs(im)) for re, im in beams))
    mags = []
    for start, step in ((5, 0), (1, 2), (0, 1)):
        lines, _ = rm.focus_window(full_scale_window(start, step), cfg, W)
        mags.extend(word & 0xFFFF for word in lines[0])
        mags.extend(word >> 16 for word in lines[0])
    top = max(mags)
    ok = top < rm.MAG_MAX
    return ok, (f"W = {W}, 64 bins of full-scale samples at 1/8-turn phase steps, peak beam component {peak} "
                f"of {1 << (W - 1)}, three windows, peak magnitude {top} (16-bit limit {rm.MAG_MAX})")


def check_fft_bound(W):
    full = 1 << (W - 1)
    frame = [(0, 0)] * 64
    frame[16] = (-full, 0)
    frame[48] = (full - 1, 0)
    rm.fft64(frame, W)
    return True, f"W = {W}, a frame of magnitude full scale passed the FFT"


# Phase recurrence against exact arithmetic

def exact_phase_error(cfg, s, b, seeds):
    """Worst error of the 64 phase words against q (e - 31.5)^2 + p, in turns."""
    r, _, _, _ = rm.slice_params(cfg, s)
    kb = cfg.wavenum0 + b * cfg.wavestep
    denominator = r << 36
    fixed = kb * r * r << 7
    worst = 0
    for e, word in enumerate(rm.phases(seeds)):
        error = (word * r * 256 - kb * cfg.pitch2 * (2 * e - 63) ** 2 - fixed) % denominator
        if error > denominator // 2:
            error -= denominator
        worst = max(worst, abs(Fraction(error, denominator)))
    return worst


def rounded_exact_seeds(cfg, s, b):
    """Seeds from exact q and p, each rounded once to 28 bits."""
    r, _, _, _ = rm.slice_params(cfg, s)
    kb = cfg.wavenum0 + b * cfg.wavestep
    q = Fraction(kb * cfg.pitch2, r << 34)
    p = Fraction(2 * kb * r, 1 << 30)
    values = (Fraction(3969, 4) * q + p, -62 * q, 2 * q)
    return tuple(math.floor(v * (1 << 28) + Fraction(1, 2)) & rm.PHASE_MASK for v in values)


def undoubled_range_seeds(cfg, s, b):
    phi, delta0, delta2 = rm.bin_seeds(cfg, s, b)
    r, _, _, _ = rm.slice_params(cfg, s)
    kb = cfg.wavenum0 + b * cfg.wavestep
    return (phi - ((kb * r) >> 1)) & rm.PHASE_MASK, delta0, delta2


def phase_cases():
    rng = random.Random(7)
    cases = [(rm.RESET_CONFIG, s, b) for s in range(16) for b in (0, 13, 31)]
    for _ in range(150):
        cfg = rm.random_config(rng)
        for _ in range(3):
            cases.append((cfg, rng.randrange(cfg.slices), rng.randrange(32)))
    top = (1 << 24) - 1
    for _ in range(300):
        cfg = rm.Config(top, top, top, rng.randrange(1 << 24), rng.randrange(1 << 20), 16)
        cases.append((cfg, rng.randrange(16), 31))
    for start in (0, 1 << 14, top):
        cases.append((rm.Config(top, top, top, start, 0, 1), 0, 31))
    return cases


def check_phase(seed_function=rm.bin_seeds, cases=None, label="model seeds"):
    cases = phase_cases() if cases is None else cases
    worst = Fraction(0)
    worst_case = None
    reset_worst = Fraction(0)
    for cfg, s, b in cases:
        error = exact_phase_error(cfg, s, b, seed_function(cfg, s, b))
        if error > worst:
            worst = error
            worst_case = (cfg, s, b)
        if cfg == rm.RESET_CONFIG:
            reset_worst = max(reset_worst, error)
    target = Fraction(1, 1 << PHASE_TARGET_BITS)
    cfg, s, b = worst_case
    detail = (f"{label}, {len(cases)} slice and bin cases, worst 2^{math.log2(worst):.2f} turn "
              f"(target 2^-{PHASE_TARGET_BITS}), at reset configuration 2^{math.log2(reset_worst):.2f}, "
              f"worst at P {cfg.pitch2:#x} K0 {cfg.wavenum0:#x} KS {cfg.wavestep:#x} "
              f"R0 {cfg.range_start:#x} RS {cfg.range_step:#x} slice {s} bin {b}")
    return worst < target, detail


def check_seed_rounding():
    cases = phase_cases()[::4]
    worst = max(exact_phase_error(cfg, s, b, rounded_exact_seeds(cfg, s, b)) for cfg, s, b in cases)
    bound = Fraction(2017, 1 << 29)
    return worst <= bound, (f"seeds rounded once from exact q and p, {len(cases)} cases, worst 2^{math.log2(worst):.2f} "
                            f"turn, bound 2017 x 2^-29 = 2^{math.log2(bound):.2f}")


# Point target

def point_target_window(cfg, slice_index, beam, amplitude, sign=-1):
    """Samples whose element phases undo the focusing phase of one slice for every bin."""
    r, _, _, _ = rm.slice_params(cfg, slice_index)
    samples = [0] * 2048
    for b in range(32):
        kb = cfg.wavenum0 + b * cfg.wavestep
        q = kb * cfg.pitch2 / (r * 2.0 ** 34)
        p = 2 * kb * r / 2.0 ** 30
        for e in range(64):
            phi = q * (e - 31.5) ** 2 + p
            z = cmath.rect(amplitude, 2 * math.pi * (beam * e / 64 + sign * phi))
            samples[e * 32 + b] = rm.pack_sample(round(z.real), round(z.imag))
    return samples


def beam_magnitudes(line):
    return [m for word in line for m in (word & 0xFFFF, word >> 16)]


# Use a range step of 1/16 m so that the slices of a window stay apart. With
# the reset step of 0.5 m and 0.5 cycles/m between bins, slices two apart have
# the same range phase in every bin.
FOCUS_CONFIG = rm.Config(0x346DC, 0x320000, 0x2000, 0x20000, 0x1000, 16)
NEAR_CONFIG = rm.Config(0xD1B71, 0x320000, 0x2000, 0x8000, 0x1000, 16)


def check_point_target(cfg, label, W, slice_index, beam, sign=-1):
    amplitude = 0.9 * 32767
    lines, flags = rm.focus_window(point_target_window(cfg, slice_index, beam, amplitude, sign), cfg, W)
    mags = beam_magnitudes(lines[slice_index])
    peak_beam = max(range(64), key=lambda k: mags[k])
    peak = mags[peak_beam]
    expected = 32 * amplitude * (1 << 10) / 32768
    sidelobe = max(m for k, m in enumerate(mags) if k != beam)
    other_slices = max(max(beam_magnitudes(line)) for n, line in enumerate(lines) if n != slice_index)
    ok = (peak_beam == beam and abs(peak - expected) <= 0.02 * expected and sidelobe <= 0.01 * peak
          and other_slices <= 0.5 * peak and not flags["range_err"])
    detail = (f"{label}, W = {W}, slice {slice_index} beam {beam}: peak beam {peak_beam} magnitude {peak} "
              f"(expected {expected:.0f}), worst other beam {sidelobe}, worst other slice {other_slices}")
    return ok, detail


# Magnitude

def check_magnitude(W):
    rng = random.Random(300 + W)
    sum_bits = W + 5
    low = -(1 << (sum_bits - 1))
    high = (1 << (sum_bits - 1)) - 1
    edge = 32 << (W - 2)
    pairs = [(0, 0), (high, 0), (low, 0), (0, low), (edge, edge), (-edge, -edge), (-edge, edge)]
    pairs += [(rng.randint(low, high), rng.randint(low, high)) for _ in range(6000)]
    pairs = [(si, sq) for si, sq in pairs if si * si + sq * sq <= rm.MAX_SUM_MAGNITUDE_SQ[W]]
    pairs += [(rng.randint(-40, 40), rng.randint(-40, 40)) for _ in range(500)]
    scale = 2.0 ** (12 - W)
    worst = 0.0
    for si, sq in pairs:
        exact = math.hypot(si, sq) * scale
        worst = max(worst, abs(rm.magnitude(si, sq, W) - exact))
    return worst <= MAG_TOLERANCE_LSB, f"W = {W}, {len(pairs)} sums, worst error {worst:.2f} LSB, limit {MAG_TOLERANCE_LSB}"


# Windows

def check_random_windows(W):
    rng = random.Random(500 + W)
    for _ in range(3):
        cfg = rm.random_config(rng)
        lines, flags = rm.focus_window(rm.random_window(rng), cfg, W)
        if len(lines) != cfg.slices or any(len(line) != 32 for line in lines):
            return False, f"W = {W}, wrong line count for {cfg.slices} slices"
    return True, f"W = {W}, three windows with random registers and samples, every format held"


def check_range_clamp(cfg, expect_slices):
    lines, flags = rm.focus_window([0] * 2048, cfg, 12)
    r, inv, _, err = rm.slice_params(cfg, 0)
    ok = flags["range_err_slices"] == expect_slices and (not err or (r, inv) == (1 << 14, 1 << 30))
    return ok, f"range_err on slices {flags['range_err_slices']}, slice 0 R {r:#x} INV {inv:#x}"


def check_config(fields):
    try:
        rm.Config(*fields)
    except ValueError as error:
        return False, str(error)
    return True, f"Config{fields} accepted"


def check_speed(limit_seconds):
    rng = random.Random(9)
    samples = rm.random_window(rng)
    start = time.perf_counter()
    checked = rm.focus_window(samples, rm.RESET_CONFIG, 12)
    checked_seconds = time.perf_counter() - start
    rm.set_checks(False)
    try:
        start = time.perf_counter()
        unchecked = rm.focus_window(samples, rm.RESET_CONFIG, 12)
        unchecked_seconds = time.perf_counter() - start
    finally:
        rm.set_checks(True)
    ok = checked == unchecked and checked_seconds <= limit_seconds
    return ok, (f"16 slices in {checked_seconds:.2f} s with checks, {unchecked_seconds:.2f} s without, "
                f"limit {limit_seconds} s, results {'equal' if checked == unchecked else 'DIFFER'}")


def main():
    start = time.perf_counter()
    print("test_model: generated package")
    run("package", check_package)
    run_negative("package", check_package, gen_tables.render().replace("return 39797;", "return 39796;"))

    print("test_model: FFT against a float DFT")
    for W in rm.WIDTHS:
        run("fft", check_fft, W)
    run_negative("fft, twiddle sign flipped", check_fft, 12, flipped_twiddles(12))

    print("test_model: sine and cosine over every phase")
    for W in rm.WIDTHS:
        run("sincos", check_sincos, W)
    run_negative("sincos, X0 raised by 3", check_sincos, 12, rm.cordic_x0(12) + 3)
    run_negative("sincos, ATAN[1] wrong", check_sincos, 12, None, wrong_atan(12))

    print("test_model: full-scale cases")
    for W in rm.WIDTHS:
        run("full-scale cmul", check_full_scale_cmul, W)
        run("full-scale chain", check_full_scale_chain, W)
    run_negative("full-scale cmul, phasor of magnitude 1.41", check_full_scale_cmul, 12, [(-2048, -2048)])
    run_negative("full-scale FFT, input at the format edge", check_fft_bound, 12)
    with patched(rm, "MAG_KINV", 1 << 16):
        run_negative("full-scale chain, no gain correction", check_full_scale_chain, 12)

    print("test_model: phase recurrence against exact arithmetic")
    run("phase error", check_phase)
    run("seed rounding", check_seed_rounding)
    run_negative("phase error, range phase not doubled", check_phase, undoubled_range_seeds,
                 phase_cases()[:60], "seeds with p_b = k_b r")

    print("test_model: point target")
    for W in rm.WIDTHS:
        run("point target", check_point_target, FOCUS_CONFIG, "2 m plus 1/16 m steps", W, 5, 10)
    run("point target", check_point_target, NEAR_CONFIG, "5 mm pitch from 0.5 m", 12, 0, 50)
    run("point target", check_point_target, NEAR_CONFIG, "5 mm pitch from 0.5 m", 12, 15, 33)
    run_negative("point target, phase not conjugated", check_point_target, NEAR_CONFIG,
                 "5 mm pitch from 0.5 m", 12, 0, 50, +1)

    print("test_model: magnitude")
    for W in rm.WIDTHS:
        run("magnitude", check_magnitude, W)
    with patched(rm, "MAG_KINV", rm.MAG_KINV + 200):
        run_negative("magnitude, KINV wrong", check_magnitude, 12)

    print("test_model: windows")
    for W in rm.WIDTHS:
        run("random windows", check_random_windows, W)
    run("range clamp", check_range_clamp, rm.Config(0x346DC, 0x320000, 0x2000, 0x2000, 0x1000, 4), [0, 1])
    run_negative("range clamp, flag expected on a legal range", check_range_clamp, rm.RESET_CONFIG, [0])
    run("config", check_config, (0x346DC, 0x320000, 0x2000, 0x20000, 0x8000, 16))
    run_negative("config, 17 slices", check_config, (0x346DC, 0x320000, 0x2000, 0x20000, 0x8000, 17))
    run_negative("config, 25-bit pitch", check_config, (1 << 24, 0x320000, 0x2000, 0x20000, 0x8000, 1))
    run("speed", check_speed, 2.0)

    print(f"test_model: finished in {time.perf_counter() - start:.1f} s")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
