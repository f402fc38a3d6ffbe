#!/usr/bin/env python3
# LINES wrap at the register file

import argparse
import os
import shutil
import subprocess
import sys
import threading

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
BENCH = "tb/rmf_regs_lines_tb.sv"
TOP = "rmf_regs_lines_tb"
RTL = ["rtl/rmf_sync.sv", "rtl/rmf_regs.sv"]

# Bad inputs: the patch that gives the register file a bad input, and the failures that the bench must report
CASES = {
    "release_1_0": {
        "patch": "tests/cases/lines_wrap_release_1_0/rmf_regs.patch",
        "expect": ["register 00 read 524d4601, expected 524d4602", "LINES read 0"],
    },
}


def say(message):
    print(f"lines_wrap: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Unit testbench of rmf_regs for LINES, through its wrap at 2^16")
    parser.add_argument("--source", default=".", help="folder that holds rtl/ and tb/ (the checkout)")
    parser.add_argument("--case", choices=sorted(CASES), help="bad input that the bench must fail on")
    parser.add_argument("--work", help="folder for the run (default build/lines_wrap/NAME)")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs (4)")
    parser.add_argument("--timeout", type=int, default=300, help="wall-clock limit of each step in seconds")
    return parser.parse_args()


def run(command, log_path, timeout, echo=False):
    """Run a command into its log, with the command beside it. Returns the exit code (None on a time-out) and the output."""
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    lines = []
    try:
        with open(log_path, "w") as log, subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                                          text=True) as process:
            # Kill the command at the time limit, so that a hang cannot block the read below
            timer = threading.Timer(timeout, process.kill)
            timer.start()
            for line in process.stdout:
                log.write(line)
                lines.append(line.rstrip("\n"))
                if echo and not line.startswith("- "):
                    print(f"    {line.rstrip()}", flush=True)
            code = process.wait()
            expired = not timer.is_alive()
            timer.cancel()
    except OSError as error:
        lines.append(str(error))
        return None, lines
    if expired:
        lines.append(f"time-out after {timeout} s")
        return None, lines
    return code, lines


def main():
    args = parse_arguments()
    os.chdir(ROOT)
    name = args.case or "rtl"
    work = args.work or os.path.join("build", "lines_wrap", name)
    if os.path.isdir(work):
        shutil.rmtree(work)
    os.makedirs(work)

    # Sources, with the bad input applied to a copy of the RTL
    files = [os.path.join(args.source, path) for path in RTL + [BENCH]]
    missing = [path for path in files if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")
    if args.case:
        patch = CASES[args.case]["patch"]
        copy = os.path.join(work, "source")
        for path in RTL:
            os.makedirs(os.path.join(copy, os.path.dirname(path)), exist_ok=True)
            shutil.copy(os.path.join(args.source, path), os.path.join(copy, path))
        say(f"applying {patch}")
        with open(patch) as handle:
            result = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", copy], stdin=handle,
                                    capture_output=True, text=True)
        if result.returncode != 0:
            finish(False, f"case {args.case}: {patch} does not apply: {result.stdout.strip()}")
        files = [os.path.join(copy, path) for path in RTL] + [os.path.join(args.source, BENCH)]
    verilator = shutil.which("verilator")
    if not verilator:
        finish(False, "verilator not found")
    say(f"run {name}: {' '.join(files)}")

    # Build
    build = [verilator, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-j", str(args.jobs), "--Mdir", os.path.join(work, "obj"), "--top-module", TOP, "-o", TOP] + files
    say("building with Verilator")
    code, output = run(build, os.path.join(work, "build.log"), args.timeout)
    binary = os.path.join(work, "obj", TOP)
    if code != 0 or not os.path.isfile(binary):
        for line in [line for line in output if "%Error" in line][:10]:
            say(line)
        finish(False, f"build failed, see {work}/build.log")

    # Simulate
    say("simulating")
    code, output = run([binary], os.path.join(work, "run.log"), args.timeout, echo=True)
    if code is None:
        finish(False, f"simulation did not finish, see {work}/run.log")
    failures = [line for line in output if line.startswith("BENCH FAIL")]
    passed = code == 0 and "BENCH PASS" in output and not failures

    if not args.case:
        if passed:
            finish(True, "LINES counts, wraps at 2^16 and follows both resets")
        finish(False, f"{len(failures)} bench failures, see {work}/run.log")

    # A bad input passes only if the bench fails on it, with every expected failure
    if code < 0 or (code != 0 and not failures):
        finish(False, f"case {args.case}: simulation crashed (exit {code}), see {work}/run.log")
    if passed:
        finish(False, f"case {args.case}: the bench passed on the bad input")
    absent = [text for text in CASES[args.case]["expect"] if not any(text in line for line in failures)]
    if absent:
        finish(False, f"case {args.case}: the bench failed, but not with: {'; '.join(absent)}")
    finish(True, f"case {args.case}: the bench failed as it must ({len(failures)} failure lines)")


if __name__ == "__main__":
    main()
