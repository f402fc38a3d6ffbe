#!/usr/bin/env python3
# Timing model of the top against flat timing

import argparse
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flat_timing"))
import flat_session  # noqa: E402

SCRIPT = "scripts/liberty_check/liberty_check.tcl"

# Ports of each interface
# Each interface has its first and last data bits and its handshake, in
# both directions where it has both.
PORTS = {
    "spectral input": ["sp_valid", "sp_sow", "sp_data[0]", "sp_data[31]", "sp_ready"],
    "image output": ["img_valid", "img_eol", "img_data[0]", "img_data[31]", "img_ready"],
    "register port": ["reg_req", "reg_we", "reg_addr[0]", "reg_wdata[0]", "reg_ack", "reg_rdata[0]", "reg_rdata[31]"],
}

# Largest difference between a model figure and flat timing
# The model keeps one constant per constraint and one load table per output,
# and times each partition through its own model, so the slew and the wire
# load at the partition pins are approximated twice. 20 ps is under a tenth
# of the 0.22 ns setup uncertainty, so a model within it moves no budget of
# the integrator's by a visible share of its margin.
TOLERANCE = 0.020

# The load that the constraints put on every output
OUTPUT_LOAD = 0.025


def say(message):
    print(f"liberty_check: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


# Liberty reading

def liberty_groups(text):
    """Nest a Liberty file into (kind, name, attributes, children) tuples."""
    tokens = re.finditer(r'(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(("[^"]*"|[^)]*)\)\s*;',
                         text)
    root = ("root", "", {}, [])
    stack = [root]
    for token in tokens:
        if token.group(1):
            group = (token.group(1), token.group(2).strip().strip('"'), {}, [])
            stack[-1][3].append(group)
            stack.append(group)
        elif token.group(0) == "}":
            stack.pop()
        elif token.group(3):
            stack[-1][2][token.group(3)] = token.group(4).strip().strip('"')
        elif token.group(5):
            stack[-1][2].setdefault(token.group(5), []).append(token.group(6).strip().strip('"'))
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def find_groups(group, kind):
    for child in group[3]:
        if child[0] == kind:
            yield child
        yield from find_groups(child, kind)


def table_value(group, load):
    """A scalar, or a load table read at the given load by linear interpolation."""
    values = [float(value) for value in ",".join(group[2]["values"]).replace(" ", "").split(",") if value]
    if len(values) == 1:
        return values[0]
    index = [float(value) for value in group[2]["index_1"][0].replace(" ", "").split(",") if value]
    if len(index) != len(values):
        raise ValueError(f"{group[0]} has {len(values)} values for {len(index)} loads")
    for position in range(len(index) - 1):
        if index[position] <= load <= index[position + 1] or position == len(index) - 2:
            low, high = index[position], index[position + 1]
            share = (load - low) / (high - low)
            return values[position] + share * (values[position + 1] - values[position])
    raise ValueError("empty table")


def model_figures(path, cell_name, ports):
    """{(port, check, transition): (clock, value)} of the model's arcs at the named ports."""
    with open(path) as handle:
        root = liberty_groups(handle.read())
    cells = [cell for cell in find_groups(root, "cell") if cell[1] == cell_name]
    if not cells:
        raise ValueError(f"no cell {cell_name} in {path}")
    pins = {pin[1]: pin for pin in find_groups(cells[0], "pin")}
    figures = {}
    for port in ports:
        if port not in pins:
            raise ValueError(f"no pin {port} in {path}")
        for timing in find_groups(pins[port], "timing"):
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin")
            tables = {child[0]: child for child in timing[3]}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for transition in ("rise", "fall"):
                    figures[(port, check, transition)] = (clock, table_value(tables[f"{transition}_constraint"],
                                                                             OUTPUT_LOAD))
            elif kind == "rising_edge":
                for transition in ("rise", "fall"):
                    figures[(port, "clock_to_output", transition)] = (
                        clock, table_value(tables[f"cell_{transition}"], OUTPUT_LOAD))
    return figures


def altered_copy(source, target, port, check, transition, shift):
    """Copy a Liberty file with one constraint or delay of one port moved by shift ns."""
    kinds = {"setup": "setup_rising", "hold": "hold_rising", "clock_to_output": "rising_edge"}
    table = f"{transition}_constraint" if check != "clock_to_output" else f"cell_{transition}"
    with open(source) as handle:
        text = handle.read()
    start = text.find(f'pin("{port}")')
    if start < 0:
        raise ValueError(f"no pin {port} in {source}")
    kind = text.find(f"timing_type : {kinds[check]};", start)
    position = text.find(f"{table}(", kind)
    values = re.compile(r'values\("([^"]*)"\)').search(text, position)
    if kind < 0 or position < 0 or values is None or text.find("pin(", start + 1, values.start()) >= 0:
        raise ValueError(f"no {check} {transition} arc at {port} in {source}")
    moved = ",".join(f"{float(value) + shift:.5f}" for value in values.group(1).split(","))
    with open(target, "w") as handle:
        handle.write(text[:values.start(1)] + moved + text[values.end(1):])


def parse_arguments():
    parser = argparse.ArgumentParser(description="Timing model of rmf_top against flat timing")
    flat_session.add_input_arguments(parser, ["slow", "typ", "fast"])
    parser.add_argument("--liberty", help="model of each corner, with {corner} in the name "
                                          "(default BUILD_DIR/handoff/rmf_top.{corner}.lib)")
    parser.add_argument("--sdc", default="constraints/rmf_top.func.sdc", help="functional constraints of the top")
    parser.add_argument("--case", help="bad input tests/cases/liberty_check_CASE.txt that the check must fail on")
    parser.add_argument("--out", help="folder of the run (default build/hier/liberty_check, or that of the case)")
    return parser.parse_args()


def main():
    args = parse_arguments()
    os.chdir(flat_session.ROOT)
    started = time.time()
    top, block = args.levels[0], args.levels[1]

    # Take the levels' views from the build folder of the top
    build_dir = os.environ.get("BUILD_DIR") or os.path.join("build", top)
    build_root = os.path.dirname(build_dir)
    if not args.netlist:
        args.netlist = [os.path.join(build_root, level, "final.v") for level in args.levels]
    if not args.spef and not args.no_spef:
        args.spef = [os.path.join(build_root, level, "final.{corner}.spef") for level in args.levels]
    liberty = args.liberty or os.path.join(build_dir, "handoff", f"{top}.{{corner}}.lib")
    out_dir = args.out or os.path.join(build_root, "hier", f"liberty_check_{args.case}" if args.case else "liberty_check")
    os.makedirs(out_dir, exist_ok=True)
    say(f"model {liberty} of {top} with the partitions {block}")

    # Read the model of every corner, or its altered copy for the bad case
    ports = [port for group in PORTS.values() for port in group]
    alteration = None
    if args.case:
        case_file = os.path.join("tests", "cases", f"liberty_check_{args.case}.txt")
        if not os.path.isfile(case_file):
            finish(False, f"missing {case_file}")
        with open(case_file) as handle:
            rows = [line.split() for line in handle if line.strip() and not line.startswith("#")]
        if len(rows) != 1 or len(rows[0]) != 4:
            finish(False, f"{case_file} must name one arc: port, check, transition, shift in ns")
        alteration = (rows[0][0], rows[0][1], rows[0][2], float(rows[0][3]))
        say(f"case {args.case}: {' '.join(rows[0])}, which the check must fail on")
    models = {}
    originals = {}
    for corner in args.corners:
        path = liberty.replace("{corner}", corner)
        if not os.path.isfile(path):
            finish(False, f"missing {path}")
        if alteration:
            try:
                originals[corner] = model_figures(path, top, ports)
            except (ValueError, KeyError) as error:
                finish(False, f"{path}: {error}")
            copy = os.path.join(out_dir, f"{top}.{corner}.altered.lib")
            try:
                altered_copy(path, copy, *alteration)
            except ValueError as error:
                finish(False, str(error))
            say(f"{corner}: moved {' '.join(map(str, alteration[:3]))} by {alteration[3]} ns in {copy}")
            path = copy
        try:
            models[corner] = model_figures(path, top, ports)
        except (ValueError, KeyError) as error:
            finish(False, f"{path}: {error}")
        say(f"{corner}: {len(models[corner])} figures of {len(ports)} ports in {path}")

    # Time the flat design at every corner
    try:
        netlists, parasitics, inputs = flat_session.design_inputs(args, say)
    except flat_session.SessionError as error:
        finish(False, str(error))
    input_ports = [port for port in ports if any(key[0] == port and key[1] != "clock_to_output"
                                                 for model in models.values() for key in model)]
    output_ports = [port for port in ports if port not in input_ports]
    sessions = []
    for corner in args.corners:
        folder = os.path.join(out_dir, corner)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        settings = {"top": top, "corner": corner, "out": folder, "liberty": flat_session.liberty_files(corner),
                    "netlists": netlists, "spef": parasitics[corner], "sdc": args.sdc,
                    "inputs": input_ports, "outputs": output_ports}
        flat_session.write_session(os.path.join(folder, "session.tcl"),
                                   f"port figures of flat {top}, {corner} corner", settings, SCRIPT)
        sessions.append((corner, folder))
    say(f"{len(sessions)} flat sessions, {min(args.jobs, len(sessions))} at a time")
    try:
        results = flat_session.run_sessions(sessions, args.jobs, args.timeout, say)
    except flat_session.SessionError as error:
        finish(False, str(error))

    # Compare each model figure with flat timing
    rows = [["interface", "port", "arc", "edge", "corner", "clock", "model", "flat", "difference", "flat OCV",
             "flat path"]]
    failures = []
    for interface, group in PORTS.items():
        for port in group:
            for corner in args.corners:
                flat = {}
                derated = {}
                for values in results[corner].get(port, []):
                    derate, check, transition, clock, figure, path = values
                    if derate == "nominal":
                        flat[(check, transition, clock)] = (figure, path)
                    else:
                        derated[(check, transition, clock)] = figure
                arcs = sorted((key, value) for key, value in models[corner].items() if key[0] == port)
                if not arcs:
                    failures.append(f"{port} {corner}: no arc in the model")
                for (_, check, transition), (clock, model) in arcs:
                    figure, path = flat.get((check, transition, clock), ("none", "-"))
                    if figure == "none":
                        failures.append(f"{port} {check} {transition} {corner}: no flat path from {clock}")
                        rows.append([interface, port, check, transition, corner, clock, f"{model:.3f}", "none",
                                     "none", "none", "-"])
                        continue
                    difference = model - float(figure)
                    with_ocv = derated.get((check, transition, clock), "none")
                    rows.append([interface, port, check, transition, corner, clock, f"{model:.3f}",
                                 f"{float(figure):.3f}", f"{difference:+.3f}",
                                 with_ocv if with_ocv == "none" else f"{float(with_ocv):.3f}", path])
                    if abs(difference) > TOLERANCE:
                        failures.append(f"{port} {check} {transition} {corner}: model {model:.3f} ns, "
                                        f"flat {float(figure):.3f} ns")
    table = flat_session.format_table(rows)
    summary = os.path.join(out_dir, "summary.txt")
    with open(summary, "w") as handle:
        handle.write(f"Timing model of {top} against flat timing, in ns, tolerance {TOLERANCE * 1000:.0f} ps\n\n")
        handle.write("\n".join(inputs) + f"\nmodel: {liberty}\n\n" + table + "\n")
    print(table, flush=True)
    say(f"wrote {summary}")

    # Judge the run, or the bad case
    elapsed = time.time() - started
    # The altered arc must fail at every corner where its own figure passes
    if alteration:
        port, check, transition, _ = alteration
        expected = [failure for failure in failures if failure.startswith(f"{port} {check} {transition} ")]
        unaltered = [row for row in rows[1:] if row[1:4] == [port, check, transition]]
        for row in unaltered:
            corner = row[4]
            original = originals[corner][(port, check, transition)][1]
            if row[7] == "none" or abs(original - float(row[7])) > TOLERANCE:
                finish(False, f"case {args.case}: the unaltered {port} {check} {transition} at {corner} "
                              f"already differs ({original:.3f} ns against {row[7]})")
        if len(expected) != len(args.corners):
            finish(False, f"case {args.case}: the altered arc failed at {len(expected)} of {len(args.corners)} "
                          f"corners")
        others = len(failures) - len(expected)
        finish(True, f"case {args.case} failed as it must: {'; '.join(expected)}, beside {others} other "
                     f"figures off ({elapsed:.0f} s)")
    if failures:
        finish(False, f"{len(failures)} figures off: {'; '.join(failures)} ({elapsed:.0f} s)")
    worst = max(rows[1:], key=lambda row: abs(float(row[8])))
    finish(True, f"{len(rows) - 1} figures within {TOLERANCE * 1000:.0f} ps, largest difference {worst[8]} ns "
                 f"({worst[1]} {worst[2]} {worst[3]} {worst[4]}) ({elapsed:.0f} s)")


if __name__ == "__main__":
    main()
