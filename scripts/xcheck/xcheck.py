#!/usr/bin/env python3
# Four-state reset simulation

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTBENCH = "scripts/xcheck/rmf_xcheck_tb.sv"
TB_TOP = "rmf_xcheck_tb"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
REPORT_LIMIT = 10
MODULE_LINE = re.compile(r"^\s*module\s+(\\\S+|[A-Za-z_][\w$]*)", re.MULTILINE)
STATE_ELEMENT = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)(\s*\()", re.MULTILINE)
ASSERTED = re.compile(r"^xcheck: ([\d.]+) ns: resets asserted")
TIME_UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}

# Partition scan: the kit models behind the wrappers, the SRAM read data and
# the partition's inputs may be unknown, nothing else
SCAN_SCOPE = "u_part0"
KIT_INSTANCES = {"u_cell", "u_macro"}
UNKNOWN_ALLOWED = {"read_data", "macro_data"}
PARTITION_INPUTS = {"clk_core", "rst_core_n", "scan_en", "test_mode", "scan_in", "wr_en", "wr_bank", "wr_addr",
                    "wr_data", "cf_en", "cf_sel", "cf_data", "ctl_go", "ctl_bank", "ctl_bin"}
SCAN_DELAY_NS = 0.5


def say(message):
    print(f"xcheck: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def modules_in(path):
    with open(path, errors="replace") as handle:
        return {name.lstrip("\\") for name in MODULE_LINE.findall(handle.read())}


def scan_dump(path, from_ps):
    """Return the number of signals scanned, and (time in ps, signal, value) for each one that is unknown
    from from_ps on."""
    names = {}
    scope = []
    unit = 1.0
    values = {}
    unknown = set()
    reported = {}
    time_ps = 0.0
    with open(path) as handle:
        # Read the signals and their scopes
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]).replace("$end", "").strip() or next(handle).strip()
                number = re.match(r"(\d+)\s*(\w+)", text)
                unit = int(number[1]) * TIME_UNITS[number[2]]
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, name = words[3], words[4]
                inside = scope[scope.index(SCAN_SCOPE):] if SCAN_SCOPE in scope else []
                if not inside or KIT_INSTANCES & set(inside) or name in UNKNOWN_ALLOWED \
                        or (len(inside) == 1 and name in PARTITION_INPUTS):
                    continue
                names.setdefault(code, []).append(".".join(inside + [name]))
            elif words[0] == "$enddefinitions":
                break

        # Follow the value changes and report each signal once. The values
        # at the end of one time step hold until the next.
        def settle(until_ps):
            if until_ps > from_ps:
                for code in unknown:
                    if code not in reported:
                        reported[code] = (max(time_ps, from_ps), values[code])

        for line in handle:
            if line[0] == "#":
                next_ps = int(line[1:]) * unit
                settle(next_ps)
                time_ps = next_ps
                continue
            if line[0] in "bB":
                value, code = line[1:].split()
            elif line[0] in "01xzXZ":
                value, code = line[0], line[1:].strip()
            else:
                continue
            if code not in names:
                continue
            values[code] = value
            if "x" in value.lower() or "z" in value.lower():
                unknown.add(code)
            else:
                unknown.discard(code)
        settle(float("inf"))
    found = []
    for code, (when, value) in reported.items():
        for name in names[code]:
            found.append((when, name, value))
    return sum(len(signals) for signals in names.values()), sorted(found)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Four-state simulation of rmf_top through and after reset")
    parser.add_argument("--design", default="designs/rmf_top.json", help="design file that lists the RTL in order")
    parser.add_argument("--source", default=".", help="folder that the design's file paths start from")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist that replaces the RTL of every module it defines (repeatable)")
    parser.add_argument("--q-delay", type=float, default=None,
                        help="delay in ns on every flop and latch output of the cell models "
                             "(default 0.1 with a netlist, else 0)")
    parser.add_argument("--id", default="524D4602", help="ID register value that the run must read, in hex")
    parser.add_argument("--case", help="bad input under tests/cases/xcheck_CASE that the run must fail on")
    parser.add_argument("--samples", type=int, default=2048, help="samples offered on sp_* from one window start")
    parser.add_argument("--work", help="folder for the run (default build/xcheck/NAME)")
    parser.add_argument("--name", help="name of the run (default rtl, netlist or the case)")
    parser.add_argument("--timeout", type=int, default=600, help="wall-clock limit of the simulation in seconds")
    return parser.parse_args()


def main():
    args = parse_arguments()
    os.chdir(ROOT)
    started = time.time()
    name = args.name or (f"case_{args.case}" if args.case else ("netlist" if args.netlist else "rtl"))
    work = args.work or os.path.join("build", "xcheck", name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    q_delay = args.q_delay if args.q_delay is not None else (0.1 if args.netlist else 0.0)

    # Read the design's file list
    if not os.path.isfile(args.design):
        finish(False, f"no design file {args.design}")
    with open(args.design) as handle:
        design = json.load(handle)
    files = [os.path.normpath(os.path.join(args.source, path)) for path in design["files"]]
    missing = [path for path in files + [TESTBENCH] if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")
    say(f"{len(files)} files from {args.design}")

    # Apply the bad input to a copy of the sources
    expected = None
    if args.case:
        case_dir = os.path.join("tests", "cases", f"xcheck_{args.case}")
        patches = sorted(path for path in os.listdir(case_dir) if path.endswith(".patch")) \
            if os.path.isdir(case_dir) else []
        expect_file = os.path.join(case_dir, "expect.txt")
        if not patches or not os.path.isfile(expect_file):
            finish(False, f"{case_dir} needs a .patch file and expect.txt")
        with open(expect_file) as handle:
            expected = handle.read().split()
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

    # Let each netlist stand in for the RTL of its modules
    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            finish(False, f"no netlist {netlist}")
        defined = modules_in(netlist)
        replaced = [path for path in files if modules_in(path) & defined]
        files = [path for path in files if path not in replaced]
        say(f"{netlist} defines {', '.join(sorted(defined))} and replaces "
            f"{', '.join(os.path.basename(path) for path in replaced) or 'nothing'}")
    files += args.netlist

    # Take the SRAM models of the kit
    models = []
    for macro in design.get("macros") or []:
        for prefix, core in SRAM_CORES.items():
            if macro.startswith(prefix):
                models.append(os.path.join(KIT, "sg13g2_sram", "verilog", f"{macro}.v"))
                models.append(os.path.join(KIT, "sg13g2_sram", "verilog", core))
    models = list(dict.fromkeys(models))

    # Take the cell models, with a delay on each flop and latch output if asked
    # In zero-delay Icarus a flop behind a clock buffer sees the new value of
    # a flop before it, so netlists need a small clock-to-output delay.
    cells = [os.path.join(KIT, path) for path in CELL_MODELS]
    if q_delay > 0:
        with open(cells[0]) as handle:
            text = handle.read()
        text, count = STATE_ELEMENT.subn(lambda match: f"{match[1]}{match[2]} #({q_delay}){match[3]}", text)
        cells[0] = os.path.join(work, "sg13g2_stdcell_delayed.v")
        with open(cells[0], "w") as handle:
            handle.write(f"// Generated by {os.path.relpath(__file__, ROOT)}: the kit's cell models "
                         f"with {q_delay} ns on {count} flop and latch outputs\n")
            handle.write(text)
        say(f"cell models with {q_delay} ns on {count} flop and latch outputs")
    models += cells
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing kit models {', '.join(missing)}")

    # Compile
    image = os.path.join(work, "xcheck.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TB_TOP, f"-P{TB_TOP}.ID_VALUE=32'h{args.id}",
               "-o", image] + files + [TESTBENCH] + models
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say(f"compiling {len(files)} design files with iverilog")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"iverilog did not run: {error}")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = (result.stdout + result.stderr).splitlines()
    quiet = [line for line in lines if "ifnone with an edge-sensitive path" in line
             or "cannot be synthesized in an always_ff" in line]
    for line in [line for line in lines if line not in quiet][:40]:
        print(line)
    if quiet:
        say(f"{len(quiet)} warnings on the models' timing paths and on assertions, in {work}/compile.log")
    if result.returncode != 0 or not os.path.isfile(image):
        finish(False, f"iverilog failed with exit code {result.returncode}, see {work}/compile.log")

    # Simulate and follow the testbench's progress
    dump = os.path.join(work, "partition.vcd")
    command = ["vvp", "-n", image, f"+samples={args.samples}"]
    if not args.netlist:
        command.append(f"+dump={dump}")
    with open(os.path.join(work, "simulate.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say("simulating")
    output = []
    try:
        with open(os.path.join(work, "simulate.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                output.append(line.rstrip("\n"))
                print(line, end="", flush=True)
                if time.time() - started > args.timeout:
                    process.kill()
                    output.append(f"XCHECK FAIL: stopped after {args.timeout} s")
                    break
            process.wait()
    except OSError as error:
        finish(False, f"vvp did not run: {error}")

    # Scan the partition for unknown signals from just after the resets
    # are asserted. Every flop has an asynchronous reset, so a flop whose
    # reset is lost stays unknown until it is first written.
    scanned = "partition not scanned"
    if args.netlist:
        say("partition scan: not run on a netlist, whose cell models hold unknown notifiers")
    else:
        asserted = [float(match[1]) for match in map(ASSERTED.match, output) if match]
        if not asserted or not os.path.isfile(dump):
            output.append("XCHECK FAIL: no reset assertion or no partition dump to scan")
        else:
            from_ps = (asserted[0] + SCAN_DELAY_NS) * 1e3
            say(f"scanning {SCAN_SCOPE} from {from_ps / 1e3:.3f} ns in {dump}")
            count, found = scan_dump(dump, from_ps)
            if count == 0:
                output.append(f"XCHECK FAIL: no signal of {SCAN_SCOPE} in {dump}")
            for when, signal, value in found[:REPORT_LIMIT]:
                output.append(f"XCHECK FAIL {when / 1e3:.3f} ns: {signal} is {value}")
                print(output[-1])
            if len(found) > REPORT_LIMIT:
                print(f"xcheck: {len(found) - REPORT_LIMIT} more unknown signals in {SCAN_SCOPE}")
            scanned = f"{len(found)} of {count} signals in {SCAN_SCOPE} unknown"
            say(f"partition scan: {scanned}")
            os.remove(dump)

    # Judge the run
    failures = [line for line in output if line.startswith("XCHECK FAIL")]
    assertions = [line for line in output if line.startswith("ERROR") or "Assertion" in line]
    verdicts = [line for line in output if line.startswith("XCHECK")]
    passed = process.returncode == 0 and not failures and not assertions and verdicts[-1:] == ["XCHECK PASS"]
    counts = next((line.split(": ", 1)[1] for line in output if line.startswith("xcheck: ")
                   and "unknown values" in line), "no counts")
    elapsed = f"{time.time() - started:.0f} s"
    if assertions:
        say(f"{len(assertions)} design assertions failed, first: {assertions[0]}")
    if expected is None:
        finish(passed, f"{name}: {counts}, {scanned}, {elapsed}")
    named = [signal for signal in expected if any(f": {signal} is" in line for line in failures)]
    if passed or len(named) != len(expected):
        finish(False, f"{name}: the bad input was not caught on {' '.join(expected)} ({counts}, {elapsed})")
    finish(True, f"{name}: the bad input failed as expected on {' '.join(expected)} ({elapsed})")


if __name__ == "__main__":
    main()
