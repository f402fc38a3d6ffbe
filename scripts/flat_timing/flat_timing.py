#!/usr/bin/env python3
# Flat timing across the levels

import argparse
import os
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_session  # noqa: E402

SCRIPT = "scripts/flat_timing/flat_timing.tcl"
COLUMNS = [("setup_wns", "setup WNS"), ("setup_tns", "setup TNS"), ("hold_wns", "hold WNS"),
           ("hold_tns", "hold TNS"), ("into_setup", "into setup"), ("into_hold", "into hold"),
           ("out_setup", "out setup"), ("out_hold", "out hold")]
PATHS = [("setup_path", "setup"), ("hold_path", "hold"), ("into_setup", "into setup"), ("into_hold", "into hold"),
         ("out_setup", "out setup"), ("out_hold", "out hold")]


def say(message):
    print(f"flat_timing: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Flat timing of rmf_top through its partitions")
    flat_session.add_input_arguments(parser, ["slow", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], help="modes, one session each")
    parser.add_argument("--sdc", default="constraints/{top}.{mode}.sdc",
                        help="constraints of each mode, with {top} and {mode} in the name")
    parser.add_argument("--paths", type=int, default=20, help="worst endpoints listed in each report")
    parser.add_argument("--case", help="bad input under tests/cases/flat_timing_CASE that the run must fail on")
    parser.add_argument("--out", help="folder of the run (default build/hier/flat_timing, or that of the case)")
    return parser.parse_args()


def main():
    args = parse_arguments()
    os.chdir(flat_session.ROOT)
    started = time.time()
    top = args.levels[0]
    out_dir = args.out or os.path.join("build", "hier", f"flat_timing_{args.case}" if args.case else "flat_timing")
    os.makedirs(out_dir, exist_ok=True)

    # Take the constraints of the bad case in place of the modes' own
    sdc_files = {mode: args.sdc.format(top=top, mode=mode) for mode in args.modes}
    expected = None
    if args.case:
        case_dir = os.path.join("tests", "cases", f"flat_timing_{args.case}")
        expect_file = os.path.join(case_dir, "expect.txt")
        case_sdc = {mode: os.path.join(case_dir, f"{top}.{mode}.sdc") for mode in args.modes}
        case_sdc = {mode: path for mode, path in case_sdc.items() if os.path.isfile(path)}
        if not case_sdc or not os.path.isfile(expect_file):
            finish(False, f"{case_dir} needs expect.txt and an SDC named {top}.MODE.sdc")
        with open(expect_file) as handle:
            expected = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        sdc_files = case_sdc
        say(f"case {args.case}: {', '.join(case_sdc.values())}, expecting {len(expected)} failures")
    missing = [path for path in sdc_files.values() if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")

    # Check the inputs and write one session for each mode and corner
    try:
        netlists, parasitics, inputs = flat_session.design_inputs(args, say)
    except flat_session.SessionError as error:
        finish(False, str(error))
    sessions = []
    for mode, sdc in sdc_files.items():
        for corner in args.corners:
            name = f"{mode} {corner}"
            folder = os.path.join(out_dir, f"{mode}_{corner}")
            shutil.rmtree(folder, ignore_errors=True)
            os.makedirs(folder)
            settings = {"top": top, "mode": mode, "corner": corner, "out": folder,
                        "liberty": flat_session.liberty_files(corner), "netlists": netlists,
                        "spef": parasitics[corner], "sdc": sdc, "paths": args.paths}
            flat_session.write_session(os.path.join(folder, "session.tcl"),
                                       f"flat timing of {top}, {mode} mode, {corner} corner", settings, SCRIPT)
            sessions.append((name, folder))
    say(f"{len(sessions)} session{'s' if len(sessions) > 1 else ''}, {min(args.jobs, len(sessions))} at a time")

    # Time every session
    try:
        results = flat_session.run_sessions(sessions, args.jobs, args.timeout, say)
    except flat_session.SessionError as error:
        finish(False, str(error))

    # Tabulate the figures and find the negative slacks
    rows = []
    failures = []
    for name, folder in sessions:
        result = results[name]
        for key in dict(COLUMNS + PATHS):
            values = result.get(key, [[]])[0]
            if len(values) < (3 if key in dict(PATHS) else 1) or \
                    not all(value == "none" or flat_session.is_number(value) for value in values[:1]):
                finish(False, f"{name}: no figure {key} in {folder}/result.txt")
        rows.append(name.split() + [result[key][0][0] for key, _ in COLUMNS])
        if result["setup_wns"][0][0] == "none" or result["hold_wns"][0][0] == "none":
            failures.append(f"{name} no timed path")
        for key in ("setup_wns", "hold_wns"):
            value = result[key][0][0]
            if value != "none" and float(value) < 0:
                failures.append(f"{name} {key.split('_')[0]} {value}")
    heading = ["mode", "corner"] + [label for _, label in COLUMNS]
    table = flat_session.format_table([heading] + rows)
    paths = []
    for name, folder in sessions:
        for key, label in PATHS:
            slack, start, end = results[name][key][0][:3]
            if slack != "none":
                paths.append(f"{name:12} {label:10} {slack:>9}  {start} -> {end}")
    summary = os.path.join(out_dir, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"Flat timing of {top}, slacks in ns\n\n" + "\n".join(inputs) + "\n\n")
        handle.write(table + "\n\nWorst paths\n\n" + "\n".join(paths) + "\n")
    print(table, flush=True)
    print("", flush=True)
    print("\n".join(paths), flush=True)
    say(f"wrote {summary}")

    # Judge the run, or the bad case
    elapsed = time.time() - started
    if expected is not None:
        unmet = [" ".join(words) for words in expected
                 if not any(failure.split()[:len(words)] == words for failure in failures)]
        if unmet:
            finish(False, f"case {args.case}: expected failures not seen: {', '.join(unmet)}")
        finish(True, f"case {args.case} failed as it must: {', '.join(failures)} ({elapsed:.0f} s)")
    if failures:
        finish(False, f"{len(failures)} negative: {', '.join(failures)} ({elapsed:.0f} s)")
    setup = min(rows, key=lambda row: float(row[2]))
    hold = min(rows, key=lambda row: float(row[4]))
    finish(True, f"{len(rows)} session{'s' if len(rows) > 1 else ''}, "
                 f"worst setup slack {setup[2]} ns ({setup[0]} {setup[1]}), "
                 f"worst hold slack {hold[4]} ns ({hold[0]} {hold[1]}) ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
