#!/usr/bin/env python3
# Scan shift simulation

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
TESTBENCH = "scripts/scanshift/rmf_scan_shift_tb.sv"
TB_TOP = "rmf_scan_shift_tb"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_MODELS = ["sg13g2_stdcell/verilog/sg13g2_stdcell.v", "sg13g2_stdcell/verilog/sg13g2_udp.v"]
SRAM_CORES = {
    "RM_IHPSG13_1P_": "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_": "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
}
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlygt)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\w+$")
STATE_ELEMENT = re.compile(r"^(\s*)(ihp_(?:dff|latch)\w*)(\s*\()", re.MULTILINE)
WALKING_BITS = 128


def say(message):
    print(f"scanshift: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def parse_arguments():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", action="append", default=[],
                        help="netlist with inserted scan, the level's own first, then its blocks' "
                             "(default build/rmf_part/place.v)")
    parser.add_argument("--report", action="append", default=[], metavar="MODULE=FILE",
                        help="the flow's scan report of a module (default: scan_chains.json beside each netlist)")
    parser.add_argument("--case", help="bad input under tests/cases/scanshift_CASE that the check must fail on")
    parser.add_argument("--clocks", nargs="+", default=["clk_core", "clk_reg"], help="clock ports, shifted in phase")
    parser.add_argument("--hold", nargs="+", default=["scan_en=1", "test_mode=1", "rst_core_n=1", "rst_reg_n=1"],
                        metavar="PORT=VALUE", help="inputs held during the shift; every other input is 0")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--random-bits", type=int, default=256, help="random bits after the walking pattern")
    parser.add_argument("--q-delay", type=float, default=0.1,
                        help="delay in ns on every flop and latch output of the cell models")
    parser.add_argument("--work", help="folder for the run (default build/scanshift/NAME)")
    parser.add_argument("--name", help="name of the run (default the top module or the case)")
    parser.add_argument("--timeout", type=int, default=900, help="wall-clock limit of the simulation in seconds")
    return parser.parse_args()


class Design:
    """The netlists' modules with the cells' pin directions."""

    def __init__(self, paths):
        self.modules = {}
        self.files = {}
        for path in paths:
            for name, module in netlist.read_modules(path).items():
                self.modules[name] = module
                self.files[name] = path
        self.cells = netlist.read_port_directions(os.path.join(KIT, CELL_MODELS[0]))
        self.macros = sorted({instance.cell for module in self.modules.values() for instance in module.instances
                              if instance.cell.startswith("RM_IHPSG13_")})
        for macro in self.macros:
            model = os.path.join(KIT, "sg13g2_sram", "verilog", f"{macro}.v")
            if os.path.isfile(model):
                self.cells.update(netlist.read_port_directions(model))
        instantiated = {instance.cell for module in self.modules.values() for instance in module.instances}
        tops = [name for name in self.modules if name not in instantiated]
        if len(tops) != 1:
            raise netlist.NetlistError(f"the netlists have {len(tops)} top modules: {', '.join(tops)}")
        self.top = tops[0]
        self.drivers = {}
        self.traces = {}

    def pin_directions(self, cell):
        if cell in self.modules:
            module = self.modules[cell]
            return {port: (module.directions[port], len(module.bits(port))) for port in module.ports}
        if cell not in self.cells:
            raise netlist.NetlistError(f"no model for cell {cell}")
        return self.cells[cell]

    def driver_map(self, name):
        """Driver of every net bit: an instance pin, an input port or another net."""
        if name in self.drivers:
            return self.drivers[name]
        module = self.modules[name]
        drivers = {bit: ("port", bit) for bit in module.port_bits("input")}
        for left, right in module.assigns:
            drivers[left] = ("alias", right)
        for instance in module.instances:
            directions = self.pin_directions(instance.cell)
            for pin, bits in instance.pins.items():
                direction, width = directions.get(pin, (None, 0))
                if direction != "output":
                    continue
                for offset, bit in enumerate(bits):
                    index = width - 1 - offset
                    drivers[bit] = ("pin", instance, f"{pin}[{index}]" if width > 1 else pin)
        self.drivers[name] = drivers
        return drivers

    def trace(self, name, start):
        """Follow a chain from an output port bit back to the input port bit that feeds it."""
        key = (name, start)
        if key in self.traces:
            return self.traces[key]
        module = self.modules[name]
        drivers = self.driver_map(name)
        result = {"module": name, "end": start, "source": None, "flops": [], "lockups": [], "order": [],
                  "inversions": 0, "blocks": [], "error": None}
        net = start
        for _ in range(10 ** 6):
            driver = drivers.get(net)
            if net.startswith("1'b"):
                result["error"] = f"the chain is tied to {net}"
                break
            if driver is None:
                result["error"] = f"net {net} has no driver"
                break
            if driver[0] == "port":
                result["source"] = net
                break
            if driver[0] == "alias":
                net = driver[1]
                continue
            instance, pin = driver[1], driver[2]
            pins = self.pin_directions(instance.cell)
            if instance.cell in self.modules:
                inner = self.trace(instance.cell, pin)
                result["blocks"].append((instance.name, inner))
                result["order"].append(f"{instance.name}/{inner['end']}")
                result["inversions"] += inner["inversions"]
                if inner["error"]:
                    result["error"] = f"inside {instance.name}: {inner['error']}"
                    break
                port, _, index = inner["source"].partition("[")
                bits = instance.pins.get(port, [])
                offset = len(bits) - 1 - int(index.rstrip("]")) if index else 0
                if not 0 <= offset < len(bits):
                    result["error"] = f"{instance.name} pin {inner['source']} is not connected"
                    break
                net = bits[offset]
            elif "SCD" in pins and "SCE" in pins:
                if instance.name in result["flops"]:
                    result["error"] = f"the chain loops at {instance.name}"
                    break
                result["flops"].append(instance.name)
                result["order"].append(instance.name)
                result["inversions"] += pin == "Q_N"
                net = instance.pins["SCD"][0]
            elif "D" in pins and ("GATE_N" in pins or "GATE" in pins) and "CLK" not in pins:
                result["lockups"].append(instance.name)
                result["order"].append(instance.name)
                net = instance.pins["D"][0]
            elif BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                result["inversions"] += bool(INVERTER.match(instance.cell))
                net = instance.pins["A"][0]
            else:
                result["error"] = f"the chain reaches {instance.cell} {instance.name} pin {pin}"
                break
        result["flops"].reverse()
        result["lockups"].reverse()
        result["order"].reverse()
        self.traces[key] = result
        return result

    def source_port(self, name, net):
        """Input port that drives a net through buffers, and the number of inversions on the way."""
        drivers = self.driver_map(name)
        inversions = 0
        for _ in range(1000):
            driver = drivers.get(net)
            if driver is None:
                return None, inversions
            if driver[0] == "port":
                return net, inversions
            if driver[0] == "alias":
                net = driver[1]
                continue
            instance = driver[1]
            if not (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                return f"{instance.cell} {instance.name}", inversions
            inversions += bool(INVERTER.match(instance.cell))
            net = instance.pins["A"][0]
        return None, inversions


def verilog_name(module, bit):
    """A net bit as the netlist writes it."""
    name, bracket, index = bit.partition("[")
    if bracket and name in module.ranges:
        return bit
    if re.fullmatch(r"[A-Za-z_][\w$]*", bit):
        return bit
    return f"\\{bit} "


def break_netlist(design, case, work):
    """Copy the netlist that defines the case's module with one scan input reconnected."""
    module = design.modules[case["module"]]
    trace = design.trace(case["module"], case["chain"])
    skip = case["skip"]
    if trace["error"] or not 1 <= skip < len(trace["flops"]):
        raise netlist.NetlistError(f"the case's chain {case['chain']} has no flop {skip} with one after it")
    flops = {instance.name: instance for instance in module.instances}
    left, right = flops[trace["flops"][skip - 1]], flops[trace["flops"][skip]]
    new_net = verilog_name(module, left.pins["SCD"][0])
    source = design.files[case["module"]]
    with open(source) as handle:
        text = handle.read()
    head = re.search(re.escape(right.cell) + r"\s+" + re.escape(verilog_name(module, right.name).strip()) + r"\s*\(",
                     text)
    if head is None:
        raise netlist.NetlistError(f"instance {right.name} not found in {source}")
    pin = re.compile(r"\.SCD\s*\(\s*(\\\S+\s+|[^)\s]+\s*)\)")
    found = pin.search(text, head.end())
    text = text[:found.start()] + f".SCD({new_net})" + text[found.end():]
    broken = os.path.join(work, os.path.basename(source))
    with open(broken, "w") as handle:
        handle.write(text)
    say(f"case: {right.name} takes the scan input of {left.name}, so flop {skip} of "
        f"{case['chain']} leaves the chain")
    return source, broken


def main():
    args = parse_arguments()
    os.chdir(ROOT)
    started = time.time()
    netlists = args.netlist or ["build/rmf_part/place.v"]
    missing = [path for path in netlists + [TESTBENCH] if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing {', '.join(missing)}")
    case = None
    if args.case:
        case_file = os.path.join("tests", "cases", f"scanshift_{args.case}", "reconnect.json")
        if not os.path.isfile(case_file):
            finish(False, f"no {case_file}")
        with open(case_file) as handle:
            case = json.load(handle)

    # Read the netlists
    say(f"reading {', '.join(netlists)}")
    try:
        design = Design(netlists)
    except (netlist.NetlistError, ValueError) as error:
        finish(False, f"cannot read the netlists: {error}")
    name = args.name or (f"case_{args.case}" if case else design.top)
    work = args.work or os.path.join("build", "scanshift", name)
    inside = [path for path in netlists if os.path.abspath(path).startswith(os.path.abspath(work) + os.sep)]
    if inside:
        finish(False, f"the run folder {work} holds the input {inside[0]}")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    top = design.modules[design.top]
    say(f"top {design.top}, {sum(len(module.instances) for module in design.modules.values())} instances "
        f"in {len(design.modules)} modules")

    # Find the flow's scan reports
    reports = {}
    for entry in args.report:
        module_name, _, path = entry.partition("=")
        reports[module_name] = path
    for path in netlists:
        beside = os.path.join(os.path.dirname(path), "scan_chains.json")
        defined = [module for module, file in design.files.items() if file == path]
        inner = {instance.cell for module in defined for instance in design.modules[module].instances}
        own = [module for module in defined if module not in inner]
        if os.path.isfile(beside) and len(own) == 1 and own[0] not in reports:
            reports[own[0]] = beside
    records = {}
    for module_name, path in reports.items():
        if not os.path.isfile(path):
            finish(False, f"no scan report {path}")
        with open(path) as handle:
            records[module_name] = {record["scan_out"]: record for record in json.load(handle)}
        say(f"scan report of {module_name}: {path}, {len(records[module_name])} chains")

    # Break the netlist for the bad case
    if case:
        try:
            original, broken = break_netlist(design, case, work)
        except (netlist.NetlistError, KeyError) as error:
            finish(False, f"the case cannot be applied: {error}")
        netlists = [broken if path == original else path for path in netlists]
        design = Design(netlists)
        top = design.modules[design.top]

    # Trace every chain from its scan output
    scan_in = top.bits("scan_in")
    scan_out = top.bits("scan_out")
    if scan_in == ["scan_in"] or len(scan_in) != len(scan_out):
        finish(False, f"{design.top} has no scan_in and scan_out buses of one width")
    chains = list(range(len(scan_out)))
    problems = []
    for chain in chains:
        trace = design.trace(design.top, f"scan_out[{chain}]")
        if trace["error"]:
            problems.append(f"scan_out[{chain}]: {trace['error']}")
        elif trace["source"] != f"scan_in[{chain}]":
            problems.append(f"scan_out[{chain}] is fed from {trace['source']}")

    for module_name in sorted({owner for owner, _ in design.traces} - set(records)):
        say(f"no scan report of {module_name}, so its chain lengths come from the netlist alone")

    # Compare each module's chains with its scan report
    def expected_length(trace):
        record = records.get(trace["module"], {}).get(trace["end"])
        own = record["length"] if record else len(trace["flops"])
        return own + sum(expected_length(inner) for _, inner in trace["blocks"])

    for (module_name, end), trace in sorted(design.traces.items()):
        record = records.get(module_name, {}).get(end)
        if record is None:
            continue
        if record["length"] != len(trace["flops"]):
            problems.append(f"{module_name} {end}: {len(trace['flops'])} flops in the netlist, "
                            f"{record['length']} in the scan report")
        elif record["order"] != trace["order"]:
            first = next(index for index, (a, b) in enumerate(zip(record["order"], trace["order"])) if a != b)
            problems.append(f"{module_name} {end}: order differs from the scan report at element {first + 1}")

    # Check that every scan flop of each module is on exactly one chain, with its enable on scan_en
    for module_name, module in design.modules.items():
        traced = [trace for (owner, _), trace in design.traces.items() if owner == module_name]
        on_chain = [flop for trace in traced for flop in trace["flops"]]
        scan_flops = {instance.name: instance for instance in module.instances
                      if instance.cell in design.cells and "SCD" in design.cells[instance.cell]}
        off_chain = sorted(set(scan_flops) - set(on_chain))
        if off_chain:
            problems.append(f"{module_name}: {len(off_chain)} scan flops on no chain, first {off_chain[0]}")
        if len(on_chain) != len(set(on_chain)):
            problems.append(f"{module_name}: {len(on_chain) - len(set(on_chain))} flops on two chains")
        enables = {}
        for flop in on_chain:
            port = design.source_port(module_name, scan_flops[flop].pins["SCE"][0])
            enables.setdefault(port, flop)
        for instance in module.instances:
            if instance.cell in design.modules and instance.pins.get(args.scan_enable):
                port = design.source_port(module_name, instance.pins[args.scan_enable][0])
                enables.setdefault(port, instance.name)
        for (port, inversions), example in enables.items():
            if port != args.scan_enable or inversions % 2:
                problems.append(f"{module_name}: scan enable of {example} comes from {port}"
                                f"{' inverted' if inversions % 2 else ''}")
        if traced:
            say(f"{module_name}: {len(on_chain)} of {len(scan_flops)} scan flops on its "
                f"{len(traced)} chains")

    # Report every chain
    lengths = {}
    say(f"{'chain':12s} {'flops':>6s} {'expected':>9s} {'lockups':>8s}  blocks")
    for chain in chains:
        trace = design.trace(design.top, f"scan_out[{chain}]")
        lengths[chain] = expected_length(trace) if not trace["error"] else None
        total = len(trace["flops"]) + sum(len(inner["flops"]) for _, inner in trace["blocks"])
        lockups = len(trace["lockups"]) + sum(len(inner["lockups"]) for _, inner in trace["blocks"])
        blocks = " ".join(instance for instance, _ in trace["blocks"]) or "-"
        say(f"{'scan_out[' + str(chain) + ']':12s} {total:6d} {str(lengths[chain] or '-'):>9s} {lockups:8d}  {blocks}")
    for problem in problems:
        say(f"netlist: {problem}")
    if any(length is None for length in lengths.values()):
        finish(False, f"{name}: a chain could not be traced")

    # Make the patterns, a walking one and a walking zero in groups of 8, then random bits
    width = len(scan_out)
    cycles = max(lengths.values()) + WALKING_BITS + args.random_bits
    patterns = {}
    for chain in chains:
        generator = random.Random(1000 + chain)
        walking = [int(position % 8 == (position // 8 + chain) % 8) for position in range(64)]
        walking += [1 - bit for bit in walking]
        patterns[chain] = walking + [generator.randint(0, 1) for _ in range(cycles - len(walking))]
    pattern_file = os.path.join(work, "pattern.mem")
    with open(pattern_file, "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(str(patterns[chain][cycle]) for chain in reversed(chains)) + "\n")

    # Hook the top up to the testbench
    clocks = set(args.clocks)
    held = dict(item.split("=", 1) for item in args.hold)
    lines = [f"  {design.top} dut ("]
    connections = []
    for port in top.ports:
        direction = top.directions[port]
        bits = len(top.bits(port))
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "shift_clock"
        elif port in held:
            value = f"{bits}'d{held[port]}"
        else:
            value = f"{bits}'d0"
        connections.append(f"    .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    with open(os.path.join(work, "scan_shift_dut.svh"), "w") as handle:
        handle.write(f"// Generated by scripts/scanshift/scan_shift.py for {design.top}\n")
        handle.write("\n".join(lines) + "\n")

    # Take the models, with a delay on each flop and latch output
    # In zero-delay Icarus a flop behind a clock buffer sees the new value of
    # a flop before it, so the models get a small clock-to-output delay.
    with open(os.path.join(KIT, CELL_MODELS[0])) as handle:
        text = handle.read()
    text, count = STATE_ELEMENT.subn(lambda match: f"{match[1]}{match[2]} #({args.q_delay}){match[3]}", text)
    cells = os.path.join(work, "sg13g2_stdcell_delayed.v")
    with open(cells, "w") as handle:
        handle.write(f"// Generated by scripts/scanshift/scan_shift.py: the kit's cell models "
                     f"with {args.q_delay} ns on {count} flop and latch outputs\n")
        handle.write(text)
    models = [cells, os.path.join(KIT, CELL_MODELS[1])]
    for macro in design.macros:
        for prefix, core in SRAM_CORES.items():
            if macro.startswith(prefix):
                models += [os.path.join(KIT, "sg13g2_sram", "verilog", f"{macro}.v"),
                           os.path.join(KIT, "sg13g2_sram", "verilog", core)]
    missing = [path for path in models if not os.path.isfile(path)]
    if missing:
        finish(False, f"missing kit models {', '.join(missing)}")

    # Compile
    image = os.path.join(work, "scan_shift.vvp")
    command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-s", TB_TOP, "-o", image, "-I", work,
               f"-P{TB_TOP}.CHAINS={width}", f"-P{TB_TOP}.CYCLES={cycles}", TESTBENCH] + netlists + models
    with open(os.path.join(work, "compile.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say(f"compiling with iverilog, {cycles} shift cycles")
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        finish(False, f"iverilog did not run: {error}")
    with open(os.path.join(work, "compile.log"), "w") as handle:
        handle.write(result.stdout + result.stderr)
    lines = [line for line in (result.stdout + result.stderr).splitlines()
             if "ifnone with an edge-sensitive path" not in line]
    for line in lines[:40]:
        print(line)
    if result.returncode != 0 or not os.path.isfile(image):
        finish(False, f"iverilog failed with exit code {result.returncode}, see {work}/compile.log")

    # Simulate
    command = ["vvp", "-n", image, f"+pattern={pattern_file}"]
    with open(os.path.join(work, "simulate.cmd"), "w") as handle:
        handle.write(" ".join(command) + "\n")
    say("simulating")
    observed = {}
    complete = False
    try:
        with open(os.path.join(work, "simulate.log"), "w") as log:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            for line in process.stdout:
                log.write(line)
                if line.startswith("SHIFT "):
                    fields = line.split()
                    if fields[1] == "DONE":
                        complete = True
                    elif fields[1].isdigit():
                        observed[int(fields[1])] = fields[2]
                    else:
                        print(line, end="")
                else:
                    print(line, end="", flush=True)
                if time.time() - started > args.timeout:
                    process.kill()
                    say(f"stopped after {args.timeout} s")
                    break
            process.wait()
    except OSError as error:
        finish(False, f"vvp did not run: {error}")
    if not complete or len(observed) != cycles or process.returncode != 0:
        finish(False, f"{name}: the simulation ended after {len(observed)} of {cycles} cycles")

    # Compare each scan output with its input, one chain length later
    failed = []
    for chain in chains:
        column = width - 1 - chain
        seen = "".join(observed[cycle][column] for cycle in range(cycles))
        length = lengths[chain]
        flip = design.trace(design.top, f"scan_out[{chain}]")["inversions"] % 2
        sent = "".join(str(bit ^ flip) for bit in patterns[chain])
        compared = cycles - length
        mismatches = [cycle for cycle in range(length, cycles) if seen[cycle] != sent[cycle - length]]
        if not mismatches:
            say(f"scan_out[{chain}]: {compared} bits arrived unchanged after {length} cycles")
            continue
        failed.append(f"scan_out[{chain}]")
        arrival = next((delay for delay in range(1, cycles - WALKING_BITS)
                        if seen[delay:] == sent[:cycles - delay]), None)
        found = f"the pattern arrives after {arrival} cycles" if arrival else "the pattern never arrives whole"
        say(f"scan_out[{chain}]: {len(mismatches)} of {compared} bits wrong, first at cycle {mismatches[0]} "
            f"(saw {seen[mismatches[0]]}, sent {sent[mismatches[0] - length]}), {found}, expected {length}")

    # Judge
    elapsed = f"{time.time() - started:.0f} s"
    summary = f"{len(chains)} chains of {' '.join(str(lengths[chain]) for chain in chains)} flops, " \
              f"{cycles} cycles, {len(failed)} failed in simulation, {len(problems)} netlist problems, {elapsed}"
    if case is None:
        finish(not failed and not problems, f"{name}: {summary}")
    caught = all(chain in failed for chain in case["fail"])
    if caught:
        finish(True, f"{name}: the broken netlist failed as expected on {' '.join(case['fail'])} ({summary})")
    finish(False, f"{name}: the broken netlist was not caught on {' '.join(case['fail'])} ({summary})")


if __name__ == "__main__":
    main()
