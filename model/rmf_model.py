"""Canal-RMF bit-exact reference model.

Import it with the repository root on sys.path (from model.rmf_model import
focus_window). Every value is checked against its number format on the way,
and set_checks(False) turns the checks off for speed.
"""

import argparse
import math
import os
import random
import sys
from dataclasses import dataclass
from functools import lru_cache

PHASE_BITS = 28
PHASE_MASK = (1 << PHASE_BITS) - 1
ELEMENTS = 64
BINS = 32
LOCAL_BINS = 8
PARTITIONS = 4
MAX_SLICES = 16
LINE_WORDS = 32
WIDTHS = (11, 12, 13)
MIN_RANGE = 1 << 14
MAG_ITERATIONS = 10
MAG_MAX = 65535

# Largest squared magnitude of a beam sum: 32 beams of sqrt(2) * 2^(W-2) LSBs
MAX_SUM_MAGNITUDE_SQ = {w: 2 * (32 << (w - 2)) ** 2 for w in (11, 12, 13)}
FIELD_MASK = (1 << 24) - 1

_checks = True


class FormatOverflow(AssertionError):
    """A value left the range of its number format."""


def set_checks(enabled):
    """Turn the number-format checks on or off."""
    global _checks
    _checks = bool(enabled)


def _check_signed(value, bits, what):
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise FormatOverflow(f"{what} = {value} does not fit {bits} signed bits")


def _check_unsigned(value, bits, what):
    if not 0 <= value < (1 << bits):
        raise FormatOverflow(f"{what} = {value} does not fit {bits} unsigned bits")


def _check_frame(re, im, width, what):
    low = -(1 << (width - 1))
    high = (1 << (width - 1)) - 1
    if min(re) < low or max(re) > high or min(im) < low or max(im) > high:
        raise FormatOverflow(f"{what} leaves {width} signed bits ({low} to {high})")


def _check_width(width):
    if width not in WIDTHS:
        raise ValueError(f"W must be one of {WIDTHS}, not {width}")


def to_signed(value, bits):
    """Read the low bits of value as a two's complement number."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_sample(i, q):
    """Pack I and Q (Q1.15) into a 32-bit sp_data word."""
    _check_signed(i, 16, "sample I")
    _check_signed(q, 16, "sample Q")
    return ((i & 0xFFFF) << 16) | (q & 0xFFFF)


def unpack_sample(word):
    """Split an sp_data word into signed I and Q."""
    return to_signed(word >> 16, 16), to_signed(word, 16)


# Configuration

@dataclass(frozen=True)
class Config:
    """Raw register fields that focus one window."""
    pitch2: int
    wavenum0: int
    wavestep: int
    range_start: int
    range_step: int
    slices: int

    def __post_init__(self):
        for name in ("pitch2", "wavenum0", "wavestep", "range_start", "range_step"):
            value = getattr(self, name)
            if not 0 <= value <= FIELD_MASK:
                raise ValueError(f"{name} = {value} is not a 24-bit field")
        if not 1 <= self.slices <= MAX_SLICES:
            raise ValueError(f"slices = {self.slices} is outside 1 to {MAX_SLICES}")


RESET_CONFIG = Config(
    pitch2=0x000346DC,
    wavenum0=0x00320000,
    wavestep=0x00001999,
    range_start=0x00020000,
    range_step=0x00000CCD,
    slices=16,
)


# Coefficient unit

def slice_params(cfg, s):
    """Return (R, INV, T, range_err) of slice s."""
    if not 0 <= s < cfg.slices:
        raise ValueError(f"slice {s} is outside 0 to {cfg.slices - 1}")
    r = cfg.range_start + s * cfg.range_step
    range_err = r < MIN_RANGE
    if range_err:
        r = MIN_RANGE
    inv = (1 << 44) // r
    t = (cfg.pitch2 * inv) >> 23
    if _checks:
        _check_unsigned(r, 28, "R")
        _check_unsigned(inv, 31, "INV")
        _check_unsigned(t, 31, "T")
    return r, inv, t, range_err


def seeds_from_slice(cfg, r, t, b):
    """Return the seeds (phi0, delta0, delta2) of bin b from R and T."""
    if not 0 <= b < BINS:
        raise ValueError(f"bin {b} is outside 0 to {BINS - 1}")
    kb = cfg.wavenum0 + b * cfg.wavestep
    if _checks:
        _check_unsigned(kb, 29, "KB")
    mask40 = (1 << 40) - 1
    qf = ((kb * t) >> 15) & ((1 << 42) - 1)
    pf = (2 * kb * r) & ((1 << 30) - 1)
    phi = (((3969 * qf) >> 2) + (pf << 10)) & mask40
    delta0 = (-62 * qf) & mask40
    delta2 = (2 * qf) & mask40
    return tuple(((x + (1 << 11)) >> 12) & PHASE_MASK for x in (phi, delta0, delta2))


def bin_seeds(cfg, s, b):
    """Return the seeds (phi0, delta0, delta2) of bin b in slice s."""
    r, _, t, _ = slice_params(cfg, s)
    return seeds_from_slice(cfg, r, t, b)


# Phase accumulation

def phases(seeds):
    """Run the second-order recurrence and return the 64 phase words."""
    phi, delta, delta2 = seeds
    words = []
    for _ in range(ELEMENTS):
        words.append(phi)
        phi = (phi + delta) & PHASE_MASK
        delta = (delta + delta2) & PHASE_MASK
    return words


# Tables

def _round_half_up(value, what):
    fraction = value - math.floor(value)
    if abs(fraction - 0.5) < 1e-9:
        raise ArithmeticError(f"{what} lies too close to a rounding boundary for floats")
    return math.floor(value + 0.5)


def cordic_gain(iterations):
    """Return K_N, the gain of N CORDIC iterations."""
    gain = 1.0
    for i in range(iterations):
        gain *= math.sqrt(1.0 + 2.0 ** (-2 * i))
    return gain


@lru_cache(maxsize=None)
def cordic_atan_table(width):
    """Return ATAN[0 .. W+1] of the sine and cosine CORDIC, in 2^-(W+4) turn."""
    _check_width(width)
    scale = 2 ** (width + 4) / (2 * math.pi)
    return tuple(
        _round_half_up(math.atan(2.0 ** -i) * scale, f"ATAN[{i}] at W = {width}")
        for i in range(width + 2)
    )


def cordic_x0_bound(width):
    """Return the largest integer not above (2^(W-1) - 1) * 8 / K_N."""
    return math.floor((2 ** (width - 1) - 1) * 8 / cordic_gain(width + 2))


def cordic_phasor(theta, width, x0, atan=None):
    """Return (c, s) of the top W+2 phase bits theta, for a given X0."""
    if atan is None:
        atan = cordic_atan_table(width)
    bits = width + 4
    quadrant = theta >> width
    x = x0
    y = 0
    z = (theta & ((1 << width) - 1)) << 2
    for i, step in enumerate(atan):
        if z >= 0:
            x, y, z = x - (y >> i), y + (x >> i), z - step
        else:
            x, y, z = x + (y >> i), y - (x >> i), z + step
        _check_signed(x, bits, f"CORDIC x[{i}]")
        _check_signed(y, bits, f"CORDIC y[{i}]")
        _check_signed(z, bits, f"CORDIC z[{i}]")
    c = (x + 4) >> 3
    s = (y + 4) >> 3
    if quadrant == 0:
        return c, s
    if quadrant == 1:
        return -s, c
    if quadrant == 2:
        return -c, -s
    return s, -c


@lru_cache(maxsize=None)
def cordic_x0(width):
    """Return X0, checked over every phase so that no output exceeds 2^(W-1) - 1."""
    _check_width(width)
    limit = (1 << (width - 1)) - 1
    x0 = cordic_x0_bound(width)
    while True:
        peak = 0
        for theta in range(1 << (width + 2)):
            c, s = cordic_phasor(theta, width, x0)
            peak = max(peak, abs(c), abs(s))
        if peak <= limit:
            return x0
        x0 -= 1


@lru_cache(maxsize=None)
def sincos_table(width):
    """Return (c, s) for every one of the 2^(W+2) phases."""
    x0 = cordic_x0(width)
    return tuple(cordic_phasor(theta, width, x0) for theta in range(1 << (width + 2)))


@lru_cache(maxsize=None)
def twiddle_table(width):
    """Return TW64[0 .. 63] as (re, im) in Q1.(W-1)."""
    _check_width(width)
    amplitude = 2 ** (width - 1) - 1
    table = []
    for t in range(64):
        angle = 2 * math.pi * t / 64
        re = _round_half_up(amplitude * math.cos(angle), f"TW64[{t}] re")
        im = _round_half_up(-amplitude * math.sin(angle), f"TW64[{t}] im")
        table.append((re, im))
    return tuple(table)


MAG_KINV = _round_half_up(2 ** 16 / cordic_gain(MAG_ITERATIONS), "KINV")


# Sine and cosine

def sincos(phase, W):
    """Return the phasor (c, s) of a 28-bit phase word."""
    _check_width(W)
    return sincos_table(W)[(phase & PHASE_MASK) >> (26 - W)]


# Complex multiply

def cmul(sample, c, s, W):
    """Multiply an sp_data word by the phasor (c, s) and round to Q2.(W-2)."""
    i = to_signed(sample >> 16, 16)
    q = to_signed(sample, 16)
    re = (i * c - q * s + (1 << 15)) >> 16
    im = (i * s + q * c + (1 << 15)) >> 16
    if _checks:
        _check_signed(c, W, "phasor c")
        _check_signed(s, W, "phasor s")
        _check_signed(re, W, "cmul re")
        _check_signed(im, W, "cmul im")
    return re, im


# FFT

BITREV6 = tuple(int(f"{p:06b}"[::-1], 2) for p in range(64))
_GROUP_ROTATION = (0, 2, 1, 3)
_MINUS_J_1 = tuple(range(48, 64))
_MINUS_J_2 = tuple(g + m for g in range(0, 64, 16) for m in range(12, 16))
_MINUS_J_3 = tuple(range(3, 64, 4))


def beam_of_slot(p):
    """Return the beam that leaves the FFT in time slot p."""
    return BITREV6[p]


def _twiddle_indices():
    first = [(n & 15) * _GROUP_ROTATION[n >> 4] for n in range(64)]
    second = [4 * (n & 3) * _GROUP_ROTATION[(n >> 2) & 3] for n in range(64)]
    return first, second


def _stage_twiddles(table):
    first, second = _twiddle_indices()
    return tuple(table[t] for t in first), tuple(table[t] for t in second)


@lru_cache(maxsize=None)
def _default_stage_twiddles(width):
    return _stage_twiddles(twiddle_table(width))


def _butterflies(re, im, span):
    for base in range(0, 64, 2 * span):
        for n in range(base, base + span):
            m = n + span
            ar = re[n]
            ai = im[n]
            br = re[m]
            bi = im[m]
            re[n] = (ar + br) >> 1
            im[n] = (ai + bi) >> 1
            re[m] = (ar - br) >> 1
            im[m] = (ai - bi) >> 1


def _minus_j(re, im, positions):
    for n in positions:
        re[n], im[n] = im[n], -re[n]


def _twiddle(re, im, factors, width):
    half = 1 << (width - 2)
    shift = width - 1
    for n in range(64):
        c, d = factors[n]
        a = re[n]
        b = im[n]
        re[n] = (a * c - b * d + half) >> shift
        im[n] = (a * d + b * c + half) >> shift


def fft64(values, W, twiddles=None, trace=None):
    """Return the 64-point FFT of values in output order (time slot p).

    twiddles replaces TW64, and trace, a list, receives (step, frame) after
    every butterfly and twiddle, with the frame in position order.
    """
    _check_width(W)
    if len(values) != 64:
        raise ValueError("the FFT takes exactly 64 values")
    if twiddles is None:
        first, second = _default_stage_twiddles(W)
    else:
        first, second = _stage_twiddles(twiddles)
    re = [v[0] for v in values]
    im = [v[1] for v in values]
    checks = _checks

    def step(name):
        if checks:
            _check_frame(re, im, W, f"FFT {name}")
        if trace is not None:
            trace.append((name, list(zip(re, im))))

    step("input")

    # Run spans 32 and 16
    _butterflies(re, im, 32)
    step("bf1")
    _minus_j(re, im, _MINUS_J_1)
    step("j1")
    _butterflies(re, im, 16)
    step("bf2")
    _twiddle(re, im, first, W)
    step("tw1")

    # Run spans 8 and 4
    _butterflies(re, im, 8)
    step("bf3")
    _minus_j(re, im, _MINUS_J_2)
    step("j2")
    _butterflies(re, im, 4)
    step("bf4")
    _twiddle(re, im, second, W)
    step("tw2")

    # Run spans 2 and 1
    _butterflies(re, im, 2)
    step("bf5")
    _minus_j(re, im, _MINUS_J_3)
    step("j3")
    _butterflies(re, im, 1)
    step("bf6")
    return list(zip(re, im))


# Partition

def partition_bin(samples64, seeds, W):
    """Focus one bin of 64 element samples and return its beams in output order."""
    _check_width(W)
    if len(samples64) != ELEMENTS:
        raise ValueError("a bin holds exactly 64 element samples")
    table = sincos_table(W)
    shift = 26 - W
    values = []
    for sample, phase in zip(samples64, phases(seeds)):
        c, s = table[phase >> shift]
        values.append(cmul(sample, c, s, W))
    return fft64(values, W)


# Magnitude

def magnitude(si, sq, W):
    """Return the 16-bit magnitude of a beam sum (SI, SQ)."""
    _check_width(W)
    sum_bits = W + 5
    bits = sum_bits + 5
    if _checks:
        _check_signed(si, sum_bits, "beam sum I")
        _check_signed(sq, sum_bits, "beam sum Q")
        if si * si + sq * sq > MAX_SUM_MAGNITUDE_SQ[W]:
            raise FormatOverflow(f"beam sum ({si}, {sq}) is above 32 beams of full-scale magnitude")
    x = abs(si) << 2
    y = sq << 2
    for i in range(MAG_ITERATIONS):
        if y >= 0:
            x, y = x + (y >> i), y - (x >> i)
        else:
            x, y = x - (y >> i), y + (x >> i)
        if _checks:
            _check_signed(x, bits, f"magnitude x[{i}]")
            _check_signed(y, bits, f"magnitude y[{i}]")
    scaled = (x * MAG_KINV) >> 16
    mag = (scaled + (1 << (W - 11))) >> (W - 10)
    if _checks:
        _check_unsigned(mag, 16, "magnitude")
    return mag


# Window

def beam_sums(samples, cfg, s, W=12):
    """Return the accumulated beam sums (SI, SQ) of slice s in beam order."""
    r, _, t, _ = slice_params(cfg, s)
    sum_bits = W + 5
    acc_re = [0] * 64
    acc_im = [0] * 64
    for local_bin in range(LOCAL_BINS):
        bin_re = [0] * 64
        bin_im = [0] * 64
        for partition in range(PARTITIONS):
            b = partition * LOCAL_BINS + local_bin
            column = samples[b::BINS]
            beams = partition_bin(column, seeds_from_slice(cfg, r, t, b), W)
            for p, (re, im) in enumerate(beams):
                k = BITREV6[p]
                bin_re[k] += re
                bin_im[k] += im
        if _checks:
            _check_frame(bin_re, bin_im, W + 2, f"partition sum of local bin {local_bin}")
        for k in range(64):
            acc_re[k] += bin_re[k]
            acc_im[k] += bin_im[k]
        if _checks:
            for k in range(64):
                _check_signed(acc_re[k], sum_bits, f"beam {k} sum I")
                _check_signed(acc_im[k], sum_bits, f"beam {k} sum Q")
    return list(zip(acc_re, acc_im))


def image_line(sums, W=12):
    """Convert 64 beam sums into the 32 img_data words of a line."""
    mags = [magnitude(si, sq, W) for si, sq in sums]
    return [mags[2 * k] | (mags[2 * k + 1] << 16) for k in range(LINE_WORDS)]


def focus_window(samples, cfg, W=12):
    """Focus one window of 2048 sp_data words and return (lines, flags)."""
    _check_width(W)
    if len(samples) != ELEMENTS * BINS:
        raise ValueError("a window holds exactly 2048 samples")
    if _checks:
        for n, word in enumerate(samples):
            _check_unsigned(word, 32, f"sample {n}")
    lines = []
    clamped = []
    for s in range(cfg.slices):
        if slice_params(cfg, s)[3]:
            clamped.append(s)
        lines.append(image_line(beam_sums(samples, cfg, s, W), W))
    return lines, {"range_err": bool(clamped), "range_err_slices": clamped}


# Vector dump

def _hex(value, bits):
    return format(value & ((1 << bits) - 1), f"0{(bits + 3) // 4}x")


def _write(folder, name, header, rows):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")
    print(f"rmf_model: wrote {path} ({len(rows)} {'row' if len(rows) == 1 else 'rows'})")


def random_config(rng):
    """Draw a configuration with every field over its whole register range."""
    return Config(
        pitch2=rng.randrange(1 << 24),
        wavenum0=rng.randrange(1 << 24),
        wavestep=rng.randrange(1 << 24),
        range_start=rng.randrange(1 << 24),
        range_step=rng.randrange(1 << 24),
        slices=rng.randrange(1, MAX_SLICES + 1),
    )


def random_window(rng):
    """Draw 2048 sample words with uniform I and Q."""
    return [rng.randrange(1 << 32) for _ in range(ELEMENTS * BINS)]


def dump_bin(folder, width, rng, cfg, s=None, b=None):
    os.makedirs(folder, exist_ok=True)
    if s is None:
        s = rng.randrange(cfg.slices)
    if b is None:
        b = rng.randrange(BINS)

    # Write configuration and coefficient unit
    r, inv, t, range_err = slice_params(cfg, s)
    fields = [("PITCH2", cfg.pitch2), ("WAVENUM0", cfg.wavenum0), ("WAVESTEP", cfg.wavestep),
              ("RANGE_START", cfg.range_start), ("RANGE_STEP", cfg.range_step),
              ("SLICES", cfg.slices)]
    _write(folder, "config.txt", f"W = {width}, slice {s}, bin {b} (partition {b >> 3}, local bin {b & 7})",
           [[name, _hex(value, 24)] for name, value in fields])
    _write(folder, "coef_slice.hex", "R INV T RANGE_ERR",
           [[_hex(r, 28), _hex(inv, 31), _hex(t, 31), str(int(range_err))]])
    _write(folder, "coef_seeds.hex", "phi0 delta0 delta2 for bins 0 to 31",
           [[_hex(x, 28) for x in seeds_from_slice(cfg, r, t, n)] for n in range(BINS)])

    # Write partition units
    seeds = seeds_from_slice(cfg, r, t, b)
    samples = [rng.randrange(1 << 32) for _ in range(ELEMENTS)]
    words = phases(seeds)
    phasors = [sincos(word, width) for word in words]
    products = [cmul(x, c, sn, width) for x, (c, sn) in zip(samples, phasors)]
    trace = []
    beams = fft64(products, width, trace=trace)
    _write(folder, "samples.hex", "sp_data word of elements 0 to 63", [[_hex(x, 32)] for x in samples])
    _write(folder, "seeds.hex", "phi0 delta0 delta2", [[_hex(x, 28)] for x in seeds])
    _write(folder, "phase.hex", "phase word of elements 0 to 63", [[_hex(x, 28)] for x in words])
    _write(folder, "phasor.hex", f"c s, {width} bits", [[_hex(c, width), _hex(sn, width)] for c, sn in phasors])
    _write(folder, "cmul.hex", f"re im, {width} bits", [[_hex(x, width), _hex(y, width)] for x, y in products])
    for name, frame in trace[1:]:
        _write(folder, f"fft_{name}.hex", f"re im after {name}, frame position order",
               [[_hex(x, width), _hex(y, width)] for x, y in frame])
    _write(folder, "fft.hex", "bm_beam re im, time slots 0 to 63",
           [[_hex(beam_of_slot(p), 6), _hex(x, width), _hex(y, width)] for p, (x, y) in enumerate(beams)])

    # Write magnitudes of corners and random sums
    sum_bits = width + 5
    low = -(1 << (sum_bits - 1))
    high = (1 << (sum_bits - 1)) - 1
    pairs = [(0, 0), (high, 0), (low, 0), (0, high), (0, low), (high, high), (low, low)]
    pairs += [(rng.randint(low, high), rng.randint(low, high)) for _ in range(57)]
    _write(folder, "mag.hex", f"SI SQ ({sum_bits} bits) and magnitude",
           [[_hex(si, sum_bits), _hex(sq, sum_bits), _hex(magnitude(si, sq, width), 16)] for si, sq in pairs])


def dump_window(folder, width, rng, cfg):
    os.makedirs(folder, exist_ok=True)
    samples = random_window(rng)
    lines, flags = focus_window(samples, cfg, width)
    _write(folder, "window.hex", "sp_data words 0 to 2047, sample n is element n >> 5, bin n & 31",
           [[_hex(x, 32)] for x in samples])
    _write(folder, "image.hex", f"img_data words, {len(lines)} lines of 32, RANGE_ERR {int(flags['range_err'])}",
           [[_hex(x, 32)] for line in lines for x in line])


def main(argv=None):
    parser = argparse.ArgumentParser(
        prog="python3 -m model.rmf_model",
        description="Write hex vectors of the Canal-RMF reference model. Each file starts "
                    "with a // line naming its columns, and holds one row per line.")
    parser.add_argument("--dump-bin", metavar="DIR",
                        help="write unit vectors of one bin: coefficient unit, phase, sin/cos, "
                             "multiply, every FFT step, output beams and magnitude")
    parser.add_argument("--dump-window", metavar="DIR",
                        help="write one random window and its image lines")
    parser.add_argument("--width", type=int, default=12, choices=WIDTHS, help="internal precision W (12)")
    parser.add_argument("--seed", type=int, default=1, help="random seed (1)")
    parser.add_argument("--slice", type=int, help="slice of the bin (random)")
    parser.add_argument("--bin", type=int, help="bin, 0 to 31 (random)")
    parser.add_argument("--random-config", action="store_true",
                        help="draw the register fields over their whole ranges instead of the reset values")
    args = parser.parse_args(argv)
    if not args.dump_bin and not args.dump_window:
        parser.error("give --dump-bin or --dump-window")
    rng = random.Random(args.seed)
    cfg = random_config(rng) if args.random_config else RESET_CONFIG
    if args.dump_bin:
        dump_bin(args.dump_bin, args.width, rng, cfg, args.slice, args.bin)
    if args.dump_window:
        dump_window(args.dump_window, args.width, rng, cfg)
    return 0


if __name__ == "__main__":
    sys.exit(main())
