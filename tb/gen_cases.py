#!/usr/bin/env python3
"""Testbench case generator"""

import argparse
import cmath
import filecmp
import math
import os
import random
import re
import sys
import tempfile
from concurrent.futures import ProcessPoolExecutor
from dataclasses import dataclass, replace

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import rmf_model as rm  # noqa: E402

WINDOW = rm.ELEMENTS * rm.BINS
MAGIC = 0x524D4643
SENTINEL_INPUT = 0x15EA1F00D
SENTINEL_WORD = 0x5EA1F00D
HEADER_WORDS = 4
ROW_WORDS = 11
FLAG_SOW = 1 << 0
FLAG_NOSOW = 1 << 1
FLAG_RANGE = 1 << 2
FULL = 32767
FULL_NEGATIVE = -32768


def read_width():
    path = os.path.join(ROOT, "rtl", "rmf_pkg.sv")
    with open(path) as handle:
        match = re.search(r"localparam\s+int\s+W\s*=\s*(\d+)\s*;", handle.read())
    if not match:
        raise SystemExit(f"gen_cases: no W in {path}")
    return int(match.group(1))


def config(**fields):
    return replace(rm.RESET_CONFIG, **fields)


@dataclass
class Segment:
    """Samples offered as one group, with the registers programmed before them."""
    samples: tuple
    program: rm.Config
    after_reset: bool = False

    @property
    def sow(self):
        return bool(self.samples[0] >> 32)


def window_words(pairs):
    words = [rm.pack_sample(i, q) for i, q in pairs]
    words[0] |= 1 << 32
    return tuple(words)


def loose_words(pairs):
    return tuple(rm.pack_sample(i, q) for i, q in pairs)


def clip(value):
    return max(FULL_NEGATIVE, min(FULL, int(round(value))))


# Sample sources

def scene(rng, cfg, targets, noise=0.02):
    """Element spectra of point reflectors at (range m, beam, amplitude), with noise."""
    half_pitch2 = cfg.pitch2 * 2.0 ** -36
    pairs = []
    for e in range(rm.ELEMENTS):
        offset = e - 31.5
        for b in range(rm.BINS):
            k = (cfg.wavenum0 + b * cfg.wavestep) * 2.0 ** -14
            value = complex(rng.gauss(0, noise), rng.gauss(0, noise))
            for distance, beam, amplitude in targets:
                turns = k * half_pitch2 / distance * offset * offset + 2 * k * distance - e * beam / 64
                value += amplitude * cmath.exp(-2j * math.pi * turns)
            pairs.append((clip(value.real * FULL), clip(value.imag * FULL)))
    return pairs


def random_scene(rng, cfg, count=3):
    first = cfg.range_start * 2.0 ** -16
    last = first + (cfg.slices - 1) * cfg.range_step * 2.0 ** -16
    targets = []
    for _ in range(count):
        distance = max(0.3, rng.uniform(first, max(first, last)))
        targets.append((distance, rng.uniform(0, 64), rng.uniform(0.1, 0.25)))
    return scene(rng, cfg, targets)


def uniform(rng, amplitude=FULL):
    return [(rng.randint(-amplitude - 1, amplitude), rng.randint(-amplitude - 1, amplitude))
            for _ in range(WINDOW)]


EIGHTH_TURNS = ((FULL, 0), (FULL, FULL), (0, FULL), (FULL_NEGATIVE, FULL),
                (FULL_NEGATIVE, 0), (FULL_NEGATIVE, FULL_NEGATIVE), (0, FULL_NEGATIVE),
                (FULL, FULL_NEGATIVE))


def full_scale(step):
    """Full-scale samples whose phase advances by step eighths of a turn each element, per bin."""
    return [EIGHTH_TURNS[(e * step + b) % 8] for e in range(rm.ELEMENTS) for b in range(rm.BINS)]


def constant(pair):
    return [pair] * WINDOW


# Runs

def run_workload(rng):
    cfg = rm.RESET_CONFIG
    return [Segment(window_words(random_scene(rng, cfg, 4)), cfg) for _ in range(5)]


def burst(rng, slices):
    cfg = config(slices=slices)
    return [Segment(window_words(random_scene(rng, cfg)), cfg) for _ in range(3)]


def run_burst5(rng):
    return burst(rng, 5)


def run_burst15(rng):
    return burst(rng, 15)


def run_backpressure(rng):
    cfg = config(slices=8)
    return [Segment(window_words(random_scene(rng, cfg)), cfg) for _ in range(4)]


RESET_ITERATIONS = 14


def run_core_reset(rng):
    cfg = rm.RESET_CONFIG
    window = window_words(random_scene(rng, cfg))
    partial = window_words(uniform(rng, 12000))[:2040]
    probe = loose_words([(0x1234, -0x1234)])
    segments = [Segment(window, cfg), Segment(partial, cfg)]
    for iteration in range(RESET_ITERATIONS):
        if iteration % 2:
            segments.append(Segment(probe, cfg, after_reset=True))
            segments.append(Segment(window, cfg))
        else:
            segments.append(Segment(window, cfg, after_reset=True))
        if iteration < RESET_ITERATIONS - 1:
            segments.append(Segment(partial, cfg))
    return segments


def run_reg_reset(rng):
    cfg = config(slices=4)
    return [Segment(window_words(random_scene(rng, cfg)), cfg) for _ in range(5)]


def run_config(rng):
    first = config(slices=8)
    geometry = replace(first, pitch2=0x0004F1A0, wavenum0=0x003A0000, wavestep=0x00003000,
                       range_start=0x00030000, range_step=0x00006000)
    longer = replace(geometry, wavenum0=0x002C8000, slices=16)
    tight = replace(longer, range_step=0x0000C000, slices=4)
    after = replace(tight, range_start=0x00050000)
    paused = replace(after, wavestep=0x00001000, pitch2=0x00020000, slices=2)
    programs = (first, first, geometry, geometry, longer, tight, after, paused)
    return [Segment(window_words(random_scene(rng, cfg)), cfg) for cfg in programs]


def run_errors(rng):
    cfg = config(slices=2)
    cut = config(slices=3, wavenum0=0x00380000)
    later = config(slices=2, range_start=0x00040000)
    return [
        Segment(loose_words(uniform(rng)[:10]), rm.RESET_CONFIG),
        Segment(window_words(random_scene(rng, cfg)), cfg),
        Segment(window_words(random_scene(rng, cfg)), cfg),
        Segment(window_words(random_scene(rng, cfg)), cfg),
        Segment(window_words(random_scene(rng, cut))[:700], cut),
        Segment(window_words(random_scene(rng, cut)), later),
        Segment(window_words(random_scene(rng, later)), later),
        Segment(loose_words(uniform(rng)[:5]), later),
    ]


def run_extremes(rng):
    single = config(slices=1)
    still = config(wavenum0=0, wavestep=0, slices=2)

    # With no quadratic term, bin b turns by (b + 1) / 8 at 2 m and by (b + 1) / 4 at 4 m
    eighth = config(pitch2=0, wavenum0=0x200, wavestep=0x200, range_step=0x20000, slices=2)
    near = config(range_start=0, range_step=0x1000, slices=6)
    short = config(slices=2)
    largest = config(pitch2=0xFFFFFF, wavenum0=0xFFFFFF, wavestep=0xFFFFFF,
                     range_start=0xFFFFFF, range_step=0xFFFFFF, slices=16)
    return [
        Segment(window_words(random_scene(rng, single)), single),
        Segment(window_words(random_scene(rng, single)), single),
        Segment(window_words(uniform(rng)), single),
        Segment(window_words(full_scale(1)), still),
        Segment(window_words(full_scale(1)), eighth),
        Segment(window_words(full_scale(3)), eighth),
        Segment(window_words(constant((FULL, FULL))), replace(eighth, slices=1)),
        Segment(window_words(uniform(rng)), near),
        Segment(window_words(random_scene(rng, short)), short),
        Segment(window_words(uniform(rng)), largest),
    ]


def run_random(rng):
    segments = []
    for slices in (3, 12, 7, 16):
        cfg = config(pitch2=rng.randrange(0x20000, 0x60000), wavenum0=rng.randrange(0x200000, 0x400000),
                     wavestep=rng.randrange(0x1000, 0x3000), range_start=rng.randrange(0x10000, 0x40000),
                     range_step=rng.randrange(0x400, 0x4000), slices=slices)
        segments.append(Segment(window_words(random_scene(rng, cfg)), cfg))
    return segments


RUNS = {
    "workload": run_workload,
    "burst5": run_burst5,
    "burst15": run_burst15,
    "backpressure": run_backpressure,
    "core_reset": run_core_reset,
    "reg_reset": run_reg_reset,
    "config": run_config,
    "errors": run_errors,
    "extremes": run_extremes,
    "random": run_random,
}


# Expected image

def focus(job):
    samples, cfg, width = job
    lines, flags = rm.focus_window([word & 0xFFFFFFFF for word in samples], cfg, width)
    return lines, flags["range_err"]


def plan(segments):
    """Give each segment the configuration it is focused with, or None if it gives no lines."""
    focused = []
    flags = []
    filling = None
    for n, segment in enumerate(segments):
        if segment.after_reset:
            filling = None
        flag = 0
        if not segment.sow:
            if filling is not None:
                raise ValueError(f"segment {n} continues a filling window without a flag")
            flag |= FLAG_NOSOW
            focused.append(None)
        else:
            cfg = segment.program
            if filling is not None:
                flag |= FLAG_SOW
                cfg = filling
            if len(segment.samples) == WINDOW:
                focused.append(cfg)
                filling = None
            elif len(segment.samples) < WINDOW:
                focused.append(None)
                filling = cfg
            else:
                raise ValueError(f"segment {n} is longer than a window")
        flags.append(flag)
    return focused, flags


def build(name, width, pool):
    rng = random.Random(f"canal-rmf-{name}")
    segments = RUNS[name](rng)
    focused, flags = plan(segments)

    # Share repeated sample blocks and their images
    inputs = {}
    images = {}
    jobs = []
    for segment, cfg in zip(segments, focused):
        inputs.setdefault(segment.samples, None)
        if cfg is not None and (segment.samples, cfg) not in images:
            images[(segment.samples, cfg)] = None
            jobs.append((segment.samples, cfg, width))
    print(f"gen_cases: {name}: {len(segments)} segments, {len(jobs)} windows to focus", flush=True)
    for job, result in zip(jobs, pool.map(focus, jobs)):
        images[(job[0], job[1])] = result

    input_words = []
    for samples in inputs:
        inputs[samples] = len(input_words)
        input_words.extend(samples)
    expect_words = []
    expect_start = {}
    for key, (lines, _) in images.items():
        expect_start[key] = len(expect_words)
        for line in lines:
            expect_words.extend(line)

    rows = []
    for segment, cfg, flag in zip(segments, focused, flags):
        lines = 0
        start = 0
        if cfg is not None:
            lines = cfg.slices
            start = expect_start[(segment.samples, cfg)]
            if images[(segment.samples, cfg)][1]:
                flag |= FLAG_RANGE
        program = segment.program
        rows.append([inputs[segment.samples], len(segment.samples), program.pitch2, program.wavenum0,
                     program.wavestep, program.range_start, program.range_step, program.slices,
                     lines, flag, start])
    return segments, rows, input_words, expect_words


def write_hex(path, title, words, digits):
    with open(path, "w") as handle:
        handle.write(f"// {title}\n")
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def write_run(folder, name, width, pool):
    segments, rows, input_words, expect_words = build(name, width, pool)
    target = os.path.join(folder, name)
    os.makedirs(target, exist_ok=True)
    origin = f"generated by tb/gen_cases.py from model/rmf_model.py at W = {width}, do not edit"
    table = [MAGIC, len(rows), len(input_words), len(expect_words)]
    for row in rows:
        table.extend(row)
    table.append(SENTINEL_WORD)
    write_hex(os.path.join(target, "windows.hex"),
              f"{origin}: segment table of run {name}", table, 8)
    write_hex(os.path.join(target, "input.hex"),
              f"{origin}: sp_sow and sp_data of run {name}", input_words + [SENTINEL_INPUT], 9)
    write_hex(os.path.join(target, "expect.hex"),
              f"{origin}: img_data of run {name}", expect_words + [SENTINEL_WORD], 8)
    lines = sum(row[8] for row in rows)
    print(f"gen_cases: {name}: {len(input_words)} samples, {lines} lines", flush=True)


def compare(expected, actual):
    differences = []
    comparison = filecmp.dircmp(expected, actual)
    stack = [("", comparison)]
    while stack:
        prefix, node = stack.pop()
        for item in node.left_only:
            differences.append(f"only in {expected}: {prefix}{item}")
        for item in node.right_only:
            differences.append(f"missing from {expected}: {prefix}{item}")
        for item in node.common_files:
            if not filecmp.cmp(os.path.join(node.left, item), os.path.join(node.right, item), shallow=False):
                differences.append(f"differs: {prefix}{item}")
        for item, child in node.subdirs.items():
            stack.append((f"{prefix}{item}/", child))
    return differences


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the testbench cases from the reference model.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"), help="cases folder")
    parser.add_argument("--check", action="store_true",
                        help="regenerate into a temporary folder and fail if anything differs")
    parser.add_argument("--jobs", type=int, default=3, help="processes (3)")
    parser.add_argument("runs", nargs="*", help=f"runs, of {', '.join(RUNS)} (all)")
    args = parser.parse_args(argv)
    unknown = sorted(set(args.runs) - set(RUNS))
    if unknown:
        parser.error(f"unknown runs: {', '.join(unknown)}")
    width = read_width()
    names = args.runs or list(RUNS)

    with ProcessPoolExecutor(args.jobs) as pool:
        if not args.check:
            for name in names:
                write_run(args.out, name, width, pool)
            return 0
        with tempfile.TemporaryDirectory() as scratch:
            for name in names:
                write_run(scratch, name, width, pool)
            differences = []
            for name in names:
                differences += compare(os.path.join(args.out, name), os.path.join(scratch, name))
    for line in differences:
        print(f"gen_cases: {line}")
    if differences:
        print(f"gen_cases: FAIL, {len(differences)} differences from {args.out}")
        return 1
    print(f"gen_cases: PASS, {len(names)} runs equal to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
