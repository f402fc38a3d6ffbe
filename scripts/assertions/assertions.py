#!/usr/bin/env python3
# Testbench runs with bound assertions

import argparse
import json
import os
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
CHECKS = "tb/rmf_checks.sv"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}

# Runs of the testbench and the start value of every flop and memory:
# 0 zeros, 1 ones, 2 random from the seed
RUNS = [
    ("workload", 1, 1),
    ("core_reset", 2, 1),
    ("burst5", 0, 1),
    ("random", 2, 2),
]


def say(message):
    print(f"assertions: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Testbench of rmf_top with the assertions of tb/rmf_checks.sv")
    parser.add_argument("--design", default="designs/rmf_top.json", help="design file that lists the RTL in order")
    parser.add_argument("--source", default=".", help="folder that the design's file paths start from")
    parser.add_argument("--case", help="bad input under tests/cases/assertions_CASE that the run must fail on")
    parser.add_argument("--tests", help="comma-separated tests to run instead of the default runs")
    parser.add_argument("--work", help="folder for the run (default build/assertions/NAME)")
    parser.add_argument("--name", help="name of the run (default rtl or the case)")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of each step in seconds")
    return parser.parse_args()


def run(command, log_path, timeout):
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        with open(log_path, "w") as handle:
            handle.write(f"{error}\n")
        return None, [str(error)]
    output = result.stdout + result.stderr
    with open(log_path, "w") as handle:
        handle.write(output)
    return result.returncode, output.splitlines()


def main():
    args = parse_arguments()
    os.chdir(ROOT)
    started = time.time()
    name = args.name or (f"case_{args.case}" if args.case else "rtl")
    work = os.path.abspath(args.work or os.path.join("build", "assertions", name))
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)

    # Read the design's file list and its testbench
    if not os.path.isfile(args.design):
        finish(False, f"no design file {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    files = [os.path.normpath(os.path.join(args.source, path)) for path in design["files"]]
    bench = design["bench"]
    bench_files = [os.path.normpath(path) for path in bench["files"]]
    missing = [path for path in files + bench_files + [CHECKS] if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")
    say(f"{len(files)} design files from {args.design}, testbench {bench['top']} with {CHECKS}")

    # Apply the bad input to a copy of the sources
    expected = None
    if args.case:
        case_dir = os.path.join("tests", "cases", f"assertions_{args.case}")
        patches = sorted(path for path in os.listdir(case_dir) if path.endswith(".patch")) \
            if os.path.isdir(case_dir) else []
        expect_file = os.path.join(case_dir, "expect.txt")
        if not patches or not os.path.isfile(expect_file):
            finish(False, f"{case_dir} needs a .patch file and expect.txt")
        with open(expect_file) as handle:
            expected = [line.strip() for line in handle if line.strip()]
        copy = os.path.join(work, "source")
        for path in design["files"]:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(os.path.join(args.source, path), os.path.join(copy, path))
        for patch in patches:
            say(f"applying {case_dir}/{patch}")
            with open(os.path.join(case_dir, patch)) as handle:
                result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy],
                                        stdin=handle, capture_output=True, text=True)
            if result.returncode != 0:
                print(result.stdout + result.stderr)
                finish(False, f"{patch} does not apply to the RTL")
        files = [os.path.join(copy, path) for path in design["files"]]

    # Take the kit's SRAM and cell models
    models = []
    for macro in design.get("macros") or []:
        for prefix, core in SRAM_CORES.items():
            if macro.startswith(prefix):
                models.append(os.path.join(KIT, "sg13g2_sram", "verilog", f"{macro}.v"))
                models.append(os.path.join(KIT, "sg13g2_sram", "verilog", core))
    models = list(dict.fromkeys(models)) + [os.path.join(KIT, path) for path in CELL_MODELS]
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing kit models {', '.join(missing)}")

    # Build the testbench with Verilator
    objects = os.path.join(work, "obj")
    command = ["verilator", "--binary", "--timing", "--assert", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "--timescale", bench.get("timescale", "1ns/1ps"), "-Mdir", objects,
               "-o", "bench"] + files + bench_files + [CHECKS] + models
    say(f"building with verilator in {work}")
    code, lines = run(command, os.path.join(work, "build.log"), args.timeout)
    image = os.path.join(objects, "bench")
    if code != 0 or not os.path.isfile(image):
        for line in [line for line in lines if "%Error" in line][:20]:
            print(line)
        finish(False, f"verilator failed with exit code {code}, see {work}/build.log")
    say(f"built in {time.time() - started:.0f} s")

    # Run the testbench from its root, one run at a time
    runs = RUNS
    if args.tests:
        runs = [(test, 2, 1) for test in args.tests.split(",")]
    period = design["clocks"][0]["period_ns"]
    failures = []
    for test, start, seed in runs:
        label = f"{test}, start {['zeros', 'ones', 'random'][start]}"
        command = [image, f"+verilator+seed+{seed}", f"+verilator+rand+reset+{start}", f"+test={test}",
                   f"+period_ns={period}"]
        code, lines = run(command, os.path.join(work, f"{test}.log"), args.timeout)
        verdicts = [line for line in lines if line.startswith("BENCH ")]
        errors = [line for line in lines if "%Error" in line or "Assertion failed" in line
                  or line.startswith("BENCH FAIL")]
        if code == 0 and not errors and verdicts[-1:] == ["BENCH PASS"]:
            say(f"{label}: pass")
            continue
        say(f"{label}: FAIL (exit code {code}), see {work}/{test}.log")
        for line in (errors or lines[-5:])[:6]:
            print(f"    {line}")
        failures.append((test, errors or lines[-5:]))

    # Judge the runs
    elapsed = f"{time.time() - started:.0f} s"
    if expected is None:
        finish(not failures, f"{name}: {len(runs) - len(failures)} of {len(runs)} runs passed, {elapsed}")
    seen = [text for text in expected if any(text in line for _, lines in failures for line in lines)]
    if len(seen) != len(expected):
        finish(False, f"{name}: the bad input was not caught by {'; '.join(expected)} ({elapsed})")
    finish(True, f"{name}: the bad input failed as expected on {'; '.join(expected)} ({elapsed})")


if __name__ == "__main__":
    main()
