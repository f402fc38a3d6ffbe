#!/usr/bin/env python3
# Hand-off views of a routed level

import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, "flow")
import flowconfig  # noqa: E402

REPOSITORY = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
TOLERANCE = 0.001


class HandoffError(Exception):
    pass


def say(message):
    print(f"handoff: {message}", flush=True)


def run_view(view, log_dir, **settings):
    """Run flow/handoff.tcl for one view in a session of its own."""
    log = os.path.join(log_dir, f"handoff_{view}{'_' + settings['MODE'] if 'MODE' in settings else ''}"
                       f"{'_' + settings['LABEL'] if 'LABEL' in settings else ''}.log")
    threads = os.environ.get("THREADS", "4")
    environment = dict(os.environ, VIEW=view, THREADS=threads, **settings)
    say(f"{view}: openroad, log {log}")
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, "-log", log, "flow/handoff.tcl"],
                            env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    with open(log, errors="replace") as handle:
        errors = [line for line in handle if line.startswith("[ERROR") or line.startswith("Error")]
    if result.returncode != 0 or errors:
        raise HandoffError(f"{view} failed: {errors[0].strip() if errors else f'exit code {result.returncode}'}, "
                           f"see {log}")


# LEF antenna figures

def lef_antenna(paths):
    """Gate and diffusion area of each macro pin, {(macro, pin): (gate, diff)}, from LEF files."""
    figures = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                    figures.setdefault((macro, pin), [None, None])
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    pin = None if words[1] == pin else pin
                    macro = None if words[1] == macro else macro
                elif pin and words[0] in ("ANTENNAGATEAREA", "ANTENNADIFFAREA"):
                    # Keep the largest figure where a pin lists one per layer
                    slot = 0 if words[0] == "ANTENNAGATEAREA" else 1
                    value = float(words[1])
                    current = figures[(macro, pin)][slot]
                    figures[(macro, pin)][slot] = value if current is None else max(current, value)
    return {key: tuple(value) for key, value in figures.items()}


def read_connections(path):
    """Ports in order with their direction and the instance pins on their nets."""
    ports = {}
    blocks = {}
    current = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[0] == "port":
                current = words[1]
                ports[current] = {"direction": words[2], "pins": []}
            elif words[0] == "pin":
                ports[current]["pins"].append(tuple(words[1:5]))
            elif words[0] == "master":
                blocks[words[1]] = {"size": (float(words[2]), float(words[3])), "pins": {}}
            elif words[0] == "shape":
                blocks[words[1]]["pins"].setdefault(words[2], []).append(
                    (words[3], tuple(round(float(value), 3) for value in words[4:8])))
    return ports, blocks


def port_antenna(ports, figures):
    """Sum the gate area of the inputs and the diffusion area on each port's net."""
    results = {}
    missing = []
    for name, port in ports.items():
        gate = diff = 0.0
        for master, mterm, direction, instance in port["pins"]:
            gate_area, diff_area = figures.get((master, mterm), (None, None))
            if direction == "INPUT":
                if gate_area is None and diff_area is None:
                    missing.append(f"{instance}/{mterm} ({master})")
                gate += gate_area or 0.0
            diff += diff_area or 0.0
            if direction in ("OUTPUT", "INOUT") and diff_area is None and gate_area is None:
                missing.append(f"{instance}/{mterm} ({master})")
        results[name] = (gate, diff)
    if missing:
        raise HandoffError(f"{len(missing)} pins on port nets have no antenna figure in the LEF, first {missing[0]}")
    return results


def lef_shapes(path, macro):
    """Size and pin rectangles of one macro in a LEF file."""
    size = None
    pins = {}
    inside = False
    pin = layer = None
    with open(path) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = words[1] == macro
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "OBS":
                pin = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins.setdefault(pin, []).append((layer, tuple(round(float(value), 3) for value in words[1:5])))
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return size, pins


def add_antenna(source, target, design, antenna, header):
    """Copy a LEF abstract with the antenna figures of each signal pin before its first PORT."""
    with open(source) as handle:
        lines = handle.read().splitlines()
    output = [f"# {text}" if text else "#" for text in header]
    pin = None
    written = set()
    for line in lines:
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["PORT"] and pin in antenna and pin not in written:
            gate, diff = antenna[pin]
            indent = re.match(r"\s*", line).group(0)
            if diff > 0:
                output.append(f"{indent}ANTENNADIFFAREA {diff:.4f} ;")
            if gate > 0:
                output.append(f"{indent}ANTENNAMODEL OXIDE1 ;")
                output.append(f"{indent}  ANTENNAGATEAREA {gate:.4f} ;")
            written.add(pin)
        output.append(line)
    unwritten = sorted(set(antenna) - written)
    if unwritten:
        raise HandoffError(f"{len(unwritten)} ports of {design} have no PIN in {source}, first {unwritten[0]}")
    with open(target, "w") as handle:
        handle.write("\n".join(output) + "\n")


# Timing model output tables

def interpolate(index, values, load):
    """Read a table at a load, carrying its end segments on past the index."""
    position = 0
    while position < len(index) - 2 and load > index[position + 1]:
        position += 1
    low, high = index[position], index[position + 1]
    return values[position] + (load - low) / (high - low) * (values[position + 1] - values[position])


def add_net_load(path):
    """Move every output table of a timing model along its load by the capacitance of the port's own net."""
    with open(path) as handle:
        lines = handle.read().splitlines()
    pin = direction = net_load = index = None
    moved = {}
    for number, line in enumerate(lines):
        words = line.replace(";", " ").split()
        if not words:
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin, direction, net_load, index = match.group(1), None, None, None
        elif words[0] == "direction":
            direction = words[2]
        elif words[0] == "capacitance" and pin and direction == "output":
            net_load = float(words[2])
        elif direction == "output" and line.strip().startswith("index_2("):
            raise HandoffError(f"{path}:{number + 1}: {pin} has a table of two variables")
        elif direction == "output" and line.strip().startswith("index_1("):
            index = [float(value) for value in re.search(r'"([^"]*)"', line).group(1).split(",")]
        elif direction == "output" and line.strip().startswith("values("):
            values = [float(value) for value in re.search(r'"([^"]*)"', line).group(1).split(",")]
            if len(values) == 1:
                continue
            if net_load is None or index is None or len(index) != len(values):
                raise HandoffError(f"{path}:{number + 1}: no capacitance or index for the table of {pin}")
            shifted = [interpolate(index, values, load + net_load) for load in index]
            indent = line[:len(line) - len(line.lstrip())]
            lines[number] = indent + 'values("' + ",".join(f"{value:.5f}" for value in shifted) + '");'
            moved[pin] = net_load
            index = None
    if not moved:
        raise HandoffError(f"{path} has no output table with a load index")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return moved


# SDC checks

def text_misses(path):
    """Lines of an SDC that reach outside it: a source, or a path under /opt."""
    misses = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if re.match(r"\s*source\b", line) or "/opt" in line:
                misses.append(f"{path}:{number}: {line.strip()}")
    return misses


def read_timing(path):
    with open(path) as handle:
        rows = [line.split() for line in handle if line.strip()]
    if not rows or rows[-1] != ["end"]:
        raise HandoffError(f"{path} is cut short")
    return {tuple(row[:3]): None if row[3] == "none" else float(row[3]) for row in rows[:-1]}


def differences(original, handed):
    """Figures that differ by more than the tolerance, as text."""
    found = []
    for key in sorted(set(original) | set(handed)):
        before = original.get(key)
        after = handed.get(key)
        if (before is None) != (after is None) or (before is not None and abs(before - after) > TOLERANCE):
            found.append(f"{' '.join(key)}: {before} against {after}")
    return found


# Manifest

def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def source_commit():
    commit = subprocess.run(["git", "-C", REPOSITORY, "rev-parse", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        raise HandoffError(f"git rev-parse failed in {REPOSITORY}: {commit.stderr.strip()}")
    status = subprocess.run(["git", "-C", REPOSITORY, "status", "--porcelain"], capture_output=True, text=True)
    return commit.stdout.strip(), "modified" if status.stdout.strip() else "clean"


def main():
    config = flowconfig.Config()
    design = config["design"]
    build_dir = config["build_dir"]
    blocks = config.list("blocks")
    corners = config.list("tech(corners)")
    modes = config.list("sdc_modes")
    handoff_dir = os.path.join(build_dir, "handoff")
    log_dir = os.path.join(build_dir, "logs")
    os.makedirs(log_dir, exist_ok=True)
    if os.path.isdir(handoff_dir):
        shutil.rmtree(handoff_dir)
    os.makedirs(handoff_dir)
    say(f"{design} from {build_dir}/final.odb into {handoff_dir}")
    manifest = []

    # Copy the layout and the parasitics of every corner
    gds = os.path.join(handoff_dir, f"{design}.gds")
    shutil.copyfile(os.path.join(build_dir, "final.gds"), gds)
    manifest.append((gds, "gds", ""))
    for corner in corners:
        spef = os.path.join(handoff_dir, f"{design}.{corner}.spef")
        shutil.copyfile(os.path.join(build_dir, f"final.{corner}.spef"), spef)
        manifest.append((spef, "spef", corner))
    say(f"copied the GDS and the SPEF of {' '.join(corners)}")

    # Check that the top's GDS holds each block's layout
    # flow/gds.py puts a block's own GDS in place of its abstract, so the
    # block's cell must hold more than the abstract's shapes.
    if blocks:
        probe = ("import sys, klayout.db as db\n"
                 "layout = db.Layout()\nlayout.read(sys.argv[1])\n"
                 "for name in sys.argv[2:]:\n"
                 "    cell = layout.cell(name)\n"
                 "    print(name, -1 if cell is None else cell.child_cells(),"
                 " 0 if cell is None else sum(1 for _ in cell.each_inst()))\n")
        python = os.environ.get("PYTHON_EXE") or "python3"
        result = subprocess.run([python, "-c", probe, gds] + blocks, capture_output=True, text=True)
        if result.returncode != 0:
            raise HandoffError(f"klayout could not read {gds}: {result.stderr.strip()[-200:]}")
        for line in result.stdout.splitlines():
            name, children, instances = line.split()
            if int(children) <= 0:
                raise HandoffError(f"{gds} has no layout inside {name}")
            say(f"{name} in {design}.gds holds {children} child cells and {instances} instances")

    # Write the netlists, one corner's model a session, and each mode's SDC
    run_view("connections", log_dir)
    run_view("verilog", log_dir)
    manifest.append((os.path.join(handoff_dir, f"{design}.v"), "verilog", "without supplies"))
    manifest.append((os.path.join(handoff_dir, f"{design}.pg.v"), "verilog", "with supplies"))
    for corner in corners:
        run_view(corner, log_dir)
        lib = os.path.join(handoff_dir, f"{design}.{corner}.lib")

        # Index each output table by the load outside the level
        # write_timing_model indexes them by the driver's load and gives the
        # port's own net as the pin capacitance, so they leave out that net.
        if "abstract_source" not in config:
            moved = add_net_load(lib)
            widest = max(moved, key=moved.get)
            say(f"{corner}: moved the tables of {len(moved)} outputs by their own net, "
                f"largest {moved[widest]} pF at {widest}")
        manifest.append((lib, "liberty", corner))
    for mode in modes:
        run_view("sdc", log_dir, MODE=mode)
        manifest.append((os.path.join(handoff_dir, f"{design}.{mode}.sdc"), "sdc", mode))

    # Compare a partition's models with those that its parent was built with
    if "abstract_source" in config:
        for corner in corners:
            built = os.path.join(build_dir, "abstract", f"{design}.{corner}.lib")
            handed = os.path.join(handoff_dir, f"{design}.{corner}.lib")
            if not os.path.isfile(built):
                raise HandoffError(f"missing {built}")
            with open(built) as first, open(handed) as second:
                same = first.read() == second.read()
            say(f"{design}.{corner}.lib is {'the same as' if same else 'NOT the same as'} {built}")
            if not same:
                raise HandoffError(f"{handed} differs from the model that the parent level was built with")

    # Find the antenna figures of every port
    connections = os.path.join(handoff_dir, "connections.txt")
    ports, block_shapes = read_connections(connections)
    lef_files = [config["tech(cell_lef)"]] + config.list("tech(macro_lef)")
    lef_files += [os.path.join(os.path.dirname(build_dir), block, "handoff", f"{block}.lef") for block in blocks]
    for path in lef_files:
        if not os.path.isfile(path):
            raise HandoffError(f"missing LEF {path}, which gives the antenna figures")
    antenna = port_antenna(ports, lef_antenna(lef_files))
    os.remove(connections)
    inputs = [name for name, port in ports.items() if port["direction"] == "INPUT"]
    outputs = [name for name, port in ports.items() if port["direction"] == "OUTPUT"]
    say(f"antenna figures of {len(inputs)} inputs (largest gate area "
        f"{max(antenna[name][0] for name in inputs):.4f} um2) and {len(outputs)} outputs "
        f"(largest diffusion area {max(antenna[name][1] for name in outputs):.4f} um2)")
    for name in inputs:
        if antenna[name][0] <= 0:
            say(f"input {name} reaches no gate")
    for name in outputs:
        if antenna[name][1] <= 0:
            raise HandoffError(f"output {name} has no driver with a diffusion area")

    # Check that each block's abstract is the one this level was built with
    for block in blocks:
        block_lef = os.path.join(os.path.dirname(build_dir), block, "handoff", f"{block}.lef")
        size, pins = lef_shapes(block_lef, block)
        built = block_shapes.get(block)
        if built is None:
            raise HandoffError(f"{design} has no master {block}")
        if size != built["size"] or {name: sorted(shapes) for name, shapes in pins.items()} != \
                {name: sorted(shapes) for name, shapes in built["pins"].items()}:
            raise HandoffError(f"{block_lef} differs in size or pins from the {block} that {design} was built with")
        say(f"{block_lef} has the size and the {len(pins)} pins of the {block} in {design}")

    # Write the LEF abstract with its antenna figures
    if "abstract_source" in config:
        abstract = os.path.join(build_dir, "abstract", f"{design}.lef")
        source_note = "The abstract that the parent level was built with"
    else:
        run_view("lef", log_dir)
        abstract = os.path.join(handoff_dir, f"{design}.abstract.lef")
        source_note = "Written by write_abstract_lef -bloat_occupied_layers from the final database"
    block_note = f", with the hand-off LEF of {', '.join(blocks)} for its instances" if blocks else ""
    header = [
        f"{design} abstract for chip integration",
        "",
        f"{source_note}, with antenna figures added to every signal pin.",
        "ANTENNAGATEAREA is the gate area, in um2, that the pin's net reaches inside the block: the sum of the",
        "ANTENNAGATEAREA of every input pin on that net, taken from the PDK's cell LEF and SRAM LEF" + block_note + ".",
        "ANTENNADIFFAREA is the diffusion area on the same net: the drivers' output pins and any antenna diodes,",
        "from the same LEF files. Each figure is the largest of the layers that the LEF lists for a pin.",
        "A pin whose net reaches no gate has no ANTENNAGATEAREA. No partial metal area is given.",
    ]
    lef = os.path.join(handoff_dir, f"{design}.lef")
    add_antenna(abstract, lef, design, antenna, header)
    if abstract.startswith(handoff_dir):
        os.remove(abstract)
    manifest.append((lef, "lef", ""))
    say(f"wrote {lef} from {abstract}")

    # Check that each SDC stands alone
    # The text check must also fail on the mode's own constraints, which
    # source the sign-off helper.
    failures = []
    for mode in modes:
        handed = os.path.join(handoff_dir, f"{design}.{mode}.sdc")
        misses = text_misses(handed)
        for miss in misses:
            failures.append(f"{mode}: {miss}")
        own = [path for path in (f"constraints/{design}.{mode}.sdc", f"constraints/{design}.common.sdc")
               if os.path.isfile(path)]
        if not any(text_misses(path) for path in own):
            failures.append(f"{mode}: the text check passed {' '.join(own)}, which source the sign-off helper")
        with open(handed) as handle:
            text = handle.read()
        delays = re.findall(r"^set_(?:input|output)_delay .*$", text, re.M)
        referenced = [line for line in delays if "-reference_pin" in line]
        say(f"{mode}: {len(misses)} lines that reach outside, {len(referenced)} of {len(delays)} port delays "
            f"keep a reference pin")
        if not delays or len(referenced) != len(delays):
            failures.append(f"{mode}: {len(delays) - len(referenced)} port delays lost their reference pin")

        # Time the original and the written SDC in fresh sessions
        original_result = os.path.join(log_dir, f"handoff_timing_{mode}_original.txt")
        handed_result = os.path.join(log_dir, f"handoff_timing_{mode}_handoff.txt")
        run_view("timing", log_dir, MODE=mode, LABEL="original", SDC=f"constraints/{design}.{mode}.sdc",
                 TIMING_OUT=original_result)
        run_view("timing", log_dir, MODE=mode, LABEL="handoff", SDC=handed, STANDALONE="1",
                 TIMING_OUT=handed_result)
        original = read_timing(original_result)
        handed_figures = read_timing(handed_result)
        for key in sorted(original):
            after = handed_figures.get(key)
            say(f"{mode} {' '.join(key):22s} original {original[key] if original[key] is not None else 'none':>10} "
                f"hand-off {after if after is not None else 'none':>10}")
        for difference in differences(original, handed_figures):
            failures.append(f"{mode}: slack moved, {difference}")

        # Time a copy without reference pins, which the comparison must see
        if mode == modes[0]:
            stripped = os.path.join(log_dir, f"handoff_{mode}_no_reference.sdc")
            with open(stripped, "w") as handle:
                handle.write(re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", text))
            stripped_result = os.path.join(log_dir, f"handoff_timing_{mode}_no_reference.txt")
            run_view("timing", log_dir, MODE=mode, LABEL="no_reference", SDC=stripped, STANDALONE="1",
                     TIMING_OUT=stripped_result)
            moved = differences(original, read_timing(stripped_result))
            if moved:
                say(f"{mode}: without reference pins {len(moved)} figures move, first {moved[0]}, as they must")
            else:
                failures.append(f"{mode}: the comparison saw no change when the reference pins were removed")
    if failures:
        for failure in failures:
            say(f"MISS {failure}")
        raise HandoffError(f"{len(failures)} SDC checks failed")

    # Write the manifest
    commit, state = source_commit()
    entries = []
    for path, kind, view in manifest:
        entries.append({"file": os.path.basename(path), "kind": kind, "corner_or_mode": view,
                        "bytes": os.path.getsize(path), "sha256": file_digest(path)})
    record = {"design": design, "commit": commit, "tree": state, "files": entries}
    manifest_file = os.path.join(handoff_dir, "manifest.json")
    with open(manifest_file, "w") as handle:
        json.dump(record, handle, indent=2)
        handle.write("\n")
    say(f"wrote {manifest_file}, commit {commit} ({state})")
    for entry in entries:
        say(f"{entry['file']:28s} {entry['kind']:8s} {entry['corner_or_mode']:17s} {entry['bytes']:>11d}")


if __name__ == "__main__":
    try:
        main()
    except (HandoffError, OSError, subprocess.CalledProcessError) as error:
        say(f"FAIL, {error}")
        sys.exit(1)
    say("PASS")
