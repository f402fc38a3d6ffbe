# Spare cells of a routed level

import argparse
import json
import math
import os
import re
import sys

sys.path.insert(0, "flow")
import flowconfig
from openroad import Design, Tech


def say(message):
    print(f"spare_check: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser(description="Spare cells of a level against the record of its spare stage")
parser.add_argument("--stage", default="final", help="database of the level to check (final)")
parser.add_argument("--case", choices=["moved"], help="bad input that the check must fail on")
parser.add_argument("--record", help="record of the spare stage (the level's own spares.json)")
parser.add_argument("--odb", help="database to check (the level's STAGE.odb)")
parser.add_argument("--used", help="record of a metal-only ECO (eco.json): its spare cells are in use, so only "
                                   "their master, place and orientation are checked")
args = parser.parse_args()

config = flowconfig.Config()
build_dir = config["build_dir"]
record_path = args.record or f"{build_dir}/spares.json"
odb_path = args.odb or f"{build_dir}/{args.stage}.odb"
used = set()
if args.used:
    if not os.path.isfile(args.used):
        finish(False, f"missing {args.used}")
    with open(args.used) as handle:
        used = set(json.load(handle)["spares"])
    if not used:
        finish(False, f"{args.used} names no spare cell in use")
for path in (record_path, odb_path):
    if not os.path.isfile(path):
        finish(False, f"missing {path}")
with open(record_path) as handle:
    record = json.load(handle)
if not record["groups"]:
    finish(False, f"{record_path} holds no group")

# Bad input: one recorded cell moved by 10 um
if args.case == "moved":
    record["groups"][0]["cells"][0]["location"][0] += 10000
    say(f"case moved: {record['groups'][0]['cells'][0]['name']} recorded 10 um east")

tech = Tech()
design = Design(tech)
design.readDb(odb_path)
block = design.getBlock()
units = block.getDbUnitsPerMicron()
reach = float(record["reach_um"])
clock_name = config["spare_clock"]
enable_name = config["scan_enable"]
tie_masters = {flowconfig.split(config["tech(tie_lo)"])[0], flowconfig.split(config["tech(tie_hi)"])[0]}
faults = []


def fault(text):
    faults.append(text)
    if len(faults) <= 20:
        say(text)


def clock_root(net):
    """Follow a clock net back through single-input cells to its port."""
    for _ in range(64):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            return None
        inputs = [term for term in drivers[0].getInst().getITerms() if term.isInputSignal()]
        if len(inputs) != 1:
            return None
        net = inputs[0].getNet()
    return None


def chain_only(net, depth=0):
    """True where a net reaches only scan inputs and ports, through buffers and delay cells."""
    if depth > 16:
        return False
    for other in net.getITerms():
        if other.isOutputSignal():
            continue
        # An antenna diode that the router put on the chain is no load
        if other.getInst().getMaster().getType() == "CORE_ANTENNACELL":
            continue
        if other.getMTerm().getName() in ("SCD", "D") and other.getInst().getName().startswith("scan_lockup"):
            continue
        if other.getMTerm().getName() == "SCD":
            continue
        inst = other.getInst()
        inputs = [term for term in inst.getITerms() if term.isInputSignal()]
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        if len(inputs) != 1 or len(outputs) != 1 or outputs[0].getNet() is None:
            return False
        if not chain_only(outputs[0].getNet(), depth + 1):
            return False
    return True


def group_box(group):
    boxes = [block.findInst(cell["name"]).getBBox() for cell in group["cells"] if block.findInst(cell["name"])]
    return (min(box.xMin() for box in boxes) / units, min(box.yMin() for box in boxes) / units,
            max(box.xMax() for box in boxes) / units, max(box.yMax() for box in boxes) / units)


# Each recorded cell: same master, place, orientation and status
names = set()
used_found = set()
for group in record["groups"]:
    for cell in group["cells"]:
        names.add(cell["name"])
        inst = block.findInst(cell["name"])
        if inst is None:
            fault(f"{cell['name']} is gone")
            continue
        if inst.getMaster().getName() != cell["master"]:
            fault(f"{cell['name']} is {inst.getMaster().getName()}, was {cell['master']}")
        if list(inst.getLocation()) != cell["location"] or inst.getOrient() != cell["orient"]:
            fault(f"{cell['name']} stands at {list(inst.getLocation())} {inst.getOrient()}, "
                  f"was {cell['location']} {cell['orient']}")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED"):
            fault(f"{cell['name']} is {inst.getPlacementStatus()}, not fixed")

        # Connections: gates and ties keep open outputs and tied inputs
        # A cell that an ECO uses is joined to the logic instead.
        if cell["name"] in used:
            used_found.add(cell["name"])
            continue
        master = inst.getMaster()
        for term in inst.getITerms():
            if term.getSigType() != "SIGNAL":
                continue
            net = term.getNet()
            pin = term.getMTerm().getName()
            if master.getName() in tie_masters:
                loads = [other for other in net.getITerms() if other.getInst() != inst] if net else []
                if any(not other.getInst().getName().startswith(group["name"] + "_") for other in loads):
                    fault(f"{cell['name']} drives a cell outside its group")
            elif pin == "CLK":
                if clock_root(net) != clock_name:
                    fault(f"{cell['name']}/CLK is not on the {clock_name} tree")
            elif pin == "SCE":
                if net is None or clock_root(net) != enable_name:
                    fault(f"{cell['name']}/SCE is not on {enable_name}")
            elif pin == "SCD":
                if net is None or not [other for other in net.getITerms() if other.isOutputSignal()] + \
                        list(net.getBTerms()):
                    fault(f"{cell['name']}/SCD is in no chain")
            elif term.isOutputSignal():
                loads = [other for other in net.getITerms() if other.getInst() != inst] if net else []
                if pin == "Q":
                    if not loads and not (net and net.getBTerms()):
                        fault(f"{cell['name']}/Q is in no chain")
                    elif not chain_only(net):
                        fault(f"{cell['name']}/Q drives more than the chain")
                elif loads or (net and net.getBTerms()):
                    fault(f"{cell['name']}/{pin} is not open")
            else:
                driver = [other for other in net.getITerms() if other.isOutputSignal()] if net else []
                if not driver or driver[0].getInst().getMaster().getName() not in tie_masters or \
                        not driver[0].getInst().getName().startswith(group["name"] + "_"):
                    fault(f"{cell['name']}/{pin} is not tied within its group")

if used - used_found:
    fault(f"the ECO's spare cells {', '.join(sorted(used - used_found))} are not in the record")
if used:
    say(f"{len(used_found)} spare cells in use by the ECO, checked for master, place and orientation only")

# Coverage: every other standard cell within the reach of a group's nearest cell
group_boxes = [group_box(group) for group in record["groups"]]


def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


worst = (0.0, None)
count = 0
outside = 0
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.isFiller():
        continue
    if inst.getName() in names:
        continue
    count += 1
    box = inst.getBBox()
    x = (box.xMin() + box.xMax()) / 2 / units
    y = (box.yMin() + box.yMax()) / 2 / units
    nearest = min(box_distance(x, y, box) for box in group_boxes)
    if nearest > worst[0]:
        worst = (nearest, inst.getName())
    if nearest > reach:
        outside += 1
if outside:
    fault(f"{outside} of {count} cells lie beyond {reach:.0f} um of every group, worst {worst[1]} at {worst[0]:.1f} um")
say(f"coverage: {count} cells, the farthest ({worst[1]}) {worst[0]:.1f} um from a group, reach {reach:.0f} um")
spare_count = len(names)
share = 100.0 * spare_count / count
say(f"{len(record['groups'])} groups, {spare_count} spare cells, {share:.2f}% of the {count} other cells")

# Area and typical leakage of the spare cells
leakage = {}
for path in flowconfig.split(config["tech(lib,typ)"]):
    with open(path) as handle:
        text = handle.read()
    unit = re.search(r'leakage_power_unit\s*:\s*"1(\w+)"', text)
    scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3}[unit.group(1)] if unit else None
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        cell = re.match(r'\s*"?(\w+)"?\s*\)', chunk)
        value = re.search(r"cell_leakage_power\s*:\s*([-\d.eE+]+)", chunk)
        if cell and value and scale is not None:
            leakage[cell.group(1)] = float(value.group(1)) * scale
spare_masters = [block.findInst(name).getMaster() for name in names if block.findInst(name) is not None]
missing = sorted({master.getName() for master in spare_masters if master.getName() not in leakage})
if missing:
    fault(f"no typical leakage for {', '.join(missing)}")
area = sum(master.getWidth() * master.getHeight() for master in spare_masters) / units / units
say(f"spare cells: {area:.1f} um2, leakage {sum(leakage.get(master.getName(), 0.0) for master in spare_masters):.1f} nW "
    f"at {config['tech(corner,typ)']}")

if args.case:
    if faults:
        finish(True, f"case {args.case}: the check failed as it must ({len(faults)} faults)")
    finish(False, f"case {args.case}: the check passed on the bad input")
if faults:
    finish(False, f"{len(faults)} faults in {args.stage}.odb")
finish(True, f"{spare_count} spare cells in {len(record['groups'])} groups unchanged, "
       f"{spare_count - len(used_found)} of them tied and open, in {odb_path}, every cell within {reach:.0f} um "
       f"of a group")
