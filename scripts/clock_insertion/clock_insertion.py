#!/usr/bin/env python3
# Clock insertion delay and skew through the hierarchy

import argparse
import os
import shutil
import sys
import time
import tomllib

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat_timing"))
import flat_session  # noqa: E402

SCRIPT = "scripts/clock_insertion/clock_insertion.tcl"
LIMITS = "scripts/clock_insertion/limits.toml"


def say(message):
    print(f"clock_insertion: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Clock insertion delay and skew of rmf_top through its partitions")
    flat_session.add_input_arguments(parser, ["slow", "typ", "fast"])
    parser.add_argument("--mode", default="func", help="mode whose constraints are read")
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc",
                        help="constraints, with {top} and {mode} in the name")
    parser.add_argument("--limits", default=LIMITS, help="TOML file with insertion_ns and skew_ns")
    parser.add_argument("--paths", type=int, default=20, help="latest and earliest sinks listed in each report")
    parser.add_argument("--case", help="bad input under tests/cases/clock_insertion_CASE that the run must fail on")
    parser.add_argument("--out", help="folder of the run (default build/hier/clock_insertion, or that of the case)")
    return parser.parse_args()


def read_limits(path):
    if not os.path.isfile(path):
        finish(False, f"no limits file {path}")
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    missing = [key for key in ("insertion_ns", "skew_ns") if not isinstance(limits.get(key), (int, float))]
    if missing:
        finish(False, f"{path} has no number for {', '.join(missing)}")
    return float(limits["insertion_ns"]), float(limits["skew_ns"])


def main():
    args = parse_arguments()
    os.chdir(flat_session.ROOT)
    started = time.time()
    top = args.levels[0]
    out_dir = args.out or os.path.join("build", "hier",
                                       f"clock_insertion_{args.case}" if args.case else "clock_insertion")
    os.makedirs(out_dir, exist_ok=True)

    # Take the limits of the bad case in place of the specification's
    limits_file = args.limits
    expected = None
    if args.case:
        case_dir = os.path.join("tests", "cases", f"clock_insertion_{args.case}")
        limits_file = os.path.join(case_dir, "limits.toml")
        expect_file = os.path.join(case_dir, "expect.txt")
        if not os.path.isfile(limits_file) or not os.path.isfile(expect_file):
            finish(False, f"{case_dir} needs limits.toml and expect.txt")
        with open(expect_file) as handle:
            expected = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        say(f"case {args.case}: {limits_file}, expecting {len(expected)} failures")
    insertion_limit, skew_limit = read_limits(limits_file)
    say(f"limits from {limits_file}: insertion {insertion_limit} ns, skew {skew_limit} ns")
    sdc = args.sdc.format(top=top, mode=args.mode)
    if not os.path.isfile(sdc):
        finish(False, f"missing {sdc}")

    # Check the inputs and write one session for each corner
    try:
        netlists, parasitics, inputs = flat_session.design_inputs(args, say)
    except flat_session.SessionError as error:
        finish(False, str(error))
    sessions = []
    for corner in args.corners:
        folder = os.path.join(out_dir, corner)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        settings = {"top": top, "mode": args.mode, "corner": corner, "out": folder,
                    "liberty": flat_session.liberty_files(corner), "netlists": netlists,
                    "spef": parasitics[corner], "sdc": sdc, "paths": args.paths}
        flat_session.write_session(os.path.join(folder, "session.tcl"),
                                   f"clock insertion of {top}, {args.mode} mode, {corner} corner", settings, SCRIPT)
        sessions.append((corner, folder))
    say(f"{len(sessions)} session{'s' if len(sessions) > 1 else ''}, {min(args.jobs, len(sessions))} at a time")

    # Measure every session
    try:
        results = flat_session.run_sessions(sessions, args.jobs, args.timeout, say)
    except flat_session.SessionError as error:
        finish(False, str(error))

    # Tabulate each clock against the limits, and each region and kind for reference
    clock_rows = [["corner", "clock", "sinks", "min ns", "max ns", "skew ns", "latest sink", "earliest sink"]]
    group_rows = [["corner", "clock", "region", "kind", "sinks", "min ns", "max ns"]]
    failures = []
    worst = {}
    for corner, folder in sessions:
        result = results[corner]
        defined = set(result.get("clocks", [[]])[0])
        measured = {values[0] for values in result.get("clock", []) if values}
        if not defined or defined - measured:
            finish(False, f"{corner}: no sink of {' '.join(sorted(defined - measured)) or 'any clock'}, "
                          f"see {folder}/result.txt")
        try:
            unclocked = int(result["unclocked"][0][0])
            groups = [(clock, region, kind, int(count), float(first), float(last))
                      for clock, region, kind, count, first, last in result.get("group", [])]
        except (KeyError, IndexError, ValueError):
            finish(False, f"{corner}: unreadable figures in {folder}/result.txt")
        for values in result["clock"]:
            try:
                clock, count, first, first_pin, last, last_pin = values
                count, first, last = int(count), float(first), float(last)
            except ValueError:
                finish(False, f"{corner}: unreadable line 'clock {' '.join(values)}' in {folder}/result.txt")
            skew = last - first
            clock_rows.append([corner, clock, count, f"{first:.3f}", f"{last:.3f}", f"{skew:.3f}",
                               last_pin, first_pin])
            if last > insertion_limit:
                failures.append(f"{clock} {corner} insertion {last:.3f} ns at {last_pin}")
            if skew > skew_limit:
                failures.append(f"{clock} {corner} skew {skew:.3f} ns")
            for key, value in (("insertion", last), ("skew", skew)):
                if value > worst.get(key, (-1.0, ""))[0]:
                    worst[key] = (value, f"{clock} {corner}")
        for clock, region, kind, count, first, last in groups:
            group_rows.append([corner, clock, region, kind, count, f"{first:.3f}", f"{last:.3f}"])
        if unclocked:
            say(f"{corner}: {unclocked} register clock pins are reached by no clock in {args.mode} mode")
    text = flat_session.format_table(clock_rows) + "\n\n" + flat_session.format_table(group_rows)
    summary = os.path.join(out_dir, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"Clock insertion of {top} in {args.mode} mode\n\n" + "\n".join(inputs) + "\n\n")
        handle.write(f"Limits: insertion {insertion_limit} ns, skew {skew_limit} ns\n\n{text}\n")
    print(text, flush=True)
    say(f"wrote {summary}")

    # Judge the run, or the bad case
    elapsed = time.time() - started
    if expected is not None:
        unmet = [" ".join(words) for words in expected
                 if not any(failure.split()[:len(words)] == words for failure in failures)]
        if unmet:
            finish(False, f"case {args.case}: expected failures not seen: {', '.join(unmet)}")
        finish(True, f"case {args.case} failed as it must: {'; '.join(failures)} ({elapsed:.0f} s)")
    if failures:
        finish(False, f"{len(failures)} over the limits: {'; '.join(failures)} ({elapsed:.0f} s)")
    finish(True, f"insertion at most {worst['insertion'][0]:.3f} ns ({worst['insertion'][1]}) against "
                 f"{insertion_limit} ns, skew at most {worst['skew'][0]:.3f} ns ({worst['skew'][1]}) against "
                 f"{skew_limit} ns ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
