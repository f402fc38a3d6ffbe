# Metal-only ECO on the routed top: find the nets, take the spare cells and
# rewire them
#
# The change is given in the ECO's configuration (eco_terms, eco_edits) in
# gate-level terms: each term is a function of the register outputs that
# the cone of the register file reads, and each edit puts a chain of spare
# gates between a register's old D net and its D pin. The script finds the
# nets that carry each term by evaluating the cone in every state of those
# registers, takes the nearest free spare cells of the needed types, and
# writes the rewired database and the list of touched nets for routing.

import json
import math
import os
import re
import sys

sys.path.insert(0, "flow")
import flowconfig
import odb
from openroad import Design, Tech

config = flowconfig.Config()
build_dir = config["build_dir"]
report_dir = config["report_dir"]
reach = config.number("spare_reach")
max_wire = config.number("eco_max_wire")
max_fanout = int(config["eco_max_fanout"])
tie_lo_master = flowconfig.split(config["tech(tie_lo)"])[0]
tie_hi_master = flowconfig.split(config["tech(tie_hi)"])[0]

tech = Tech()
design = Design(tech)
design.readDb(config["eco_start"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
report = [f"Metal-only ECO of {config['design']}", "",
          f"start: {config['eco_start']}, {len(block.getInsts())} instances, {len(block.getNets())} nets", ""]
print(f"eco: start {config['eco_start']}")


def find_inst(name):
    """Instance by its netlist name; odb keeps the brackets escaped."""
    return block.findInst(name) or block.findInst(name.replace("[", "\\[").replace("]", "\\]"))


def stop(message):
    report.append(f"stopped: {message}")
    with open(f"{report_dir}/eco.txt", "w") as handle:
        handle.write("\n".join(report) + "\n")
    sys.exit(f"eco: stopped: {message}")


# Liberty functions of the cells
# Each output pin's function, in the kit's syntax of !, *, +, ^ and
# parentheses, parsed into a small tree. Sequential cells have IQ or IQN.
def parse_liberty(path):
    functions = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                functions[cell] = {}
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


def tokens(text):
    return re.findall(r"[A-Za-z_][\w]*|[!*+^()01]", text)


def parse_function(text):
    """Parse a Liberty function into nested tuples."""
    items = tokens(text)
    position = [0]

    def peek():
        return items[position[0]] if position[0] < len(items) else None

    def take():
        item = items[position[0]]
        position[0] += 1
        return item

    def expression():
        node = term()
        while peek() == "+":
            take()
            node = ("or", node, term())
        return node

    def term():
        node = xor()
        while peek() == "*":
            take()
            node = ("and", node, xor())
        return node

    def xor():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        item = take()
        if item == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return node
        if item in ("0", "1"):
            return ("const", int(item))
        return ("pin", item)

    node = expression()
    if position[0] != len(items):
        raise ValueError(f"unparsed function {text}")
    return node


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    left = evaluate(node[1], values, mask)
    right = evaluate(node[2], values, mask)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


liberty = parse_liberty(flowconfig.split(config["tech(lib,typ)"])[0])
cell_functions = {}
for cell, pins in liberty.items():
    if any("IQ" in function or "int_" in function for function in pins.values()):
        continue
    try:
        cell_functions[cell] = {pin: parse_function(function) for pin, function in pins.items()}
    except (ValueError, IndexError) as error:
        stop(f"cannot parse the function of {cell}: {error}")


# The variables: register outputs that the cone reads
# Each is a register instance; its Q and Q_N nets carry the variable.
variables = []
for entry in config.list("eco_variables"):
    name, label = flowconfig.split(entry)
    inst = find_inst(name)
    if inst is None:
        stop(f"no register {name}")
    variables.append((label, inst))
states = 1 << len(variables)
mask = (1 << states) - 1
print(f"eco: {len(variables)} register outputs, {states} states")


def variable_value(index):
    value = 0
    for state in range(states):
        if state >> index & 1:
            value |= 1 << state
    return value


net_value = {}
for index, (label, inst) in enumerate(variables):
    value = variable_value(index)
    for term, inverted in (("Q", False), ("Q_N", True)):
        iterm = inst.findITerm(term)
        if iterm is not None and iterm.getNet() is not None:
            net_value[iterm.getNet().getId()] = (~value & mask) if inverted else value

# Constants: tie cells that are not spare cells
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if inst.getName().startswith("spare_") or master not in (tie_lo_master, tie_hi_master):
        continue
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and iterm.getNet() is not None:
            net_value[iterm.getNet().getId()] = mask if master == tie_hi_master else 0

# Propagate through the combinational cells whose inputs are all known
frontier = list(net_value)
nets_by_id = {net.getId(): net for net in block.getNets()}
visited_insts = set()
while frontier:
    next_frontier = []
    for net_id in frontier:
        for load in nets_by_id[net_id].getITerms():
            if not load.isInputSignal():
                continue
            inst = load.getInst()
            if inst.getId() in visited_insts or inst.getName().startswith("spare_"):
                continue
            functions = cell_functions.get(inst.getMaster().getName())
            if functions is None:
                continue
            values = {}
            known = True
            for iterm in inst.getITerms():
                if not iterm.isInputSignal():
                    continue
                net = iterm.getNet()
                if net is None or net.getId() not in net_value:
                    known = False
                    break
                values[iterm.getMTerm().getName()] = net_value[net.getId()]
            if not known:
                continue
            visited_insts.add(inst.getId())
            for pin, function in functions.items():
                iterm = inst.findITerm(pin)
                if iterm is None or iterm.getNet() is None:
                    continue
                out_id = iterm.getNet().getId()
                if out_id not in net_value:
                    net_value[out_id] = evaluate(function, values, mask)
                    next_frontier.append(out_id)
    frontier = next_frontier
print(f"eco: {len(net_value)} nets are functions of the register outputs")


# The terms that the change reuses
# Each is a Python expression of the variable labels, evaluated bitwise.
class Bits:
    def __init__(self, value):
        self.value = value

    def __and__(self, other):
        return Bits(self.value & other.value)

    def __or__(self, other):
        return Bits(self.value | other.value)

    def __xor__(self, other):
        return Bits(self.value ^ other.value)

    def __invert__(self):
        return Bits(~self.value & mask)


labels = {label: Bits(variable_value(index)) for index, (label, _) in enumerate(variables)}


def vector(*names):
    return [labels[name] for name in names]


def equals(bits, constant):
    """The register bits (least significant first) equal the constant."""
    result = Bits(mask)
    for index, bit in enumerate(bits):
        result = result & (bit if constant >> index & 1 else ~bit)
    return result


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    for bterm in net.getBTerms():
        if bterm.getIoType() == "INPUT":
            return bterm
    return None


def point_of(iterm):
    found, x, y = iterm.getAvgXY()
    if found:
        return (x, y)
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


terms = {}
report.append("Terms reused")
term_entries = [flowconfig.split(entry) for entry in config.list("eco_terms")]
# Bad input: a decode of an address that the register file never decodes
# alone, which no net carries, so the script must stop
if os.environ.get("ECO_CASE") == "no_term":
    term_entries[-1][1] = "equals(vector('a0', 'a1', 'a2', 'a3', 'a4', 'a5', 'a6', 'a7'), 0xA5)"
    report.append("case no_term: the last term is the decode of 0xA5")
for name, expression in term_entries:
    wanted = eval(expression, {"equals": equals, "vector": vector}, dict(labels)).value
    matches = []
    for net_id, value in net_value.items():
        if value != wanted:
            continue
        net = nets_by_id[net_id]
        loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
        if len(loads) >= max_fanout:
            continue
        matches.append((len(loads), net.getName(), net))
    if not matches:
        stop(f"no net carries the term {name} ({expression}) with fewer than {max_fanout} loads; "
             f"the change needs the all-layer method")
    matches.sort(key=lambda match: (match[0], match[1]))
    load_count, _, net = matches[0]
    terms[name] = net
    print(f"eco: term {name} on net {net.getName()} ({load_count} loads, {len(matches)} nets match)")
    driver = driver_of(net)
    where = point_of(driver) if isinstance(driver, odb.dbITerm) else (0, 0)
    report.append(f"  {name:12s} {net.getName()} ({load_count} loads; {len(matches)} nets carry it), "
                  f"driver at ({where[0] / dbu:.1f}, {where[1] / dbu:.1f}) um")
report.append("")

# The edits: each register's D pin takes the output of a chain of spare
# gates, whose inputs are terms, the old D net, the group's high tie or
# the output of an earlier gate of the chain
edits = []
for entry in config.list("eco_edits"):
    register, pin, gates = flowconfig.split(entry)
    inst = find_inst(register)
    if inst is None:
        stop(f"no register {register}")
    iterm = inst.findITerm(pin)
    if iterm is None or iterm.getNet() is None:
        stop(f"{register}/{pin} has no net")
    chain = []
    for gate in flowconfig.split(gates):
        label, connections = flowconfig.split(gate)
        chain.append((label, [flowconfig.split(pair) for pair in flowconfig.split(connections)]))
    edits.append({"register": inst, "pin": iterm, "old_net": iterm.getNet(), "chain": chain})

# Spare cells: the groups by their distance to the farthest pin that the
# change joins
# Ranked from the centroid instead, the group beside the registers took a
# term whose driver stood 382 um away, beyond eco_max_wire, where one
# between the pins serves them all.
joined = []
for edit in edits:
    joined.append(point_of(edit["pin"]))
for net in terms.values():
    driver = driver_of(net)
    if isinstance(driver, odb.dbITerm):
        joined.append(point_of(driver))
centroid = (sum(point[0] for point in joined) / len(joined), sum(point[1] for point in joined) / len(joined))
spares = json.load(open(config["eco_spares"]))
groups = []
for group in spares["groups"]:
    x, y = (value * dbu for value in group["centre_um"])
    groups.append((max(math.hypot(x - point[0], y - point[1]) for point in joined), group["name"]))
groups.sort()
used = set()
report.append(f"centroid of the joined pins: ({centroid[0] / dbu:.1f}, {centroid[1] / dbu:.1f}) um")
for edit in edits:
    where = point_of(edit["pin"])
    report.append(f"  {edit['register'].getName()} at ({where[0] / dbu:.1f}, {where[1] / dbu:.1f}) um")
report.append("")


def take_spare(label):
    for distance, name in groups:
        inst = block.findInst(f"{name}_{label}")
        if inst is not None and inst.getName() not in used:
            used.add(inst.getName())
            return inst, name, distance
    stop(f"no free spare cell {label}")


# Rewire
# Every net that gains or loses a pin is touched and gets new wires.
touched = {}


def touch(net):
    touched[net.getName()] = net


def high_tie(group):
    return block.findNet(f"{group}_high")


def connect(iterm, net):
    old = iterm.getNet()
    if old is not None:
        if old.getId() == net.getId():
            return
        touch(old)
        old.setDoNotTouch(False)
        iterm.disconnect()
    net.setDoNotTouch(False)
    iterm.connect(net)
    touch(net)


new_nets = []
taken = []
report.append("Spare cells taken (distance of the group from the farthest joined pin)")
for edit in edits:
    register = edit["register"]
    outputs = {}
    gates = []
    for label, connections in edit["chain"]:
        inst, group, distance = take_spare(label)
        inst.setDoNotTouch(False)
        gates.append((label, inst, group, connections))
        taken.append(inst)
        report.append(f"  {inst.getName():24s} {inst.getMaster().getName():16s} group {group}, "
                      f"{distance / dbu:.1f} um")
    # The register's D pin leaves the old net first, so that the old net
    # can feed the chain
    old_net = edit["old_net"]
    old_net.setDoNotTouch(False)
    edit["pin"].disconnect()
    touch(old_net)
    for index, (label, inst, group, connections) in enumerate(gates):
        for pin, source in connections:
            iterm = inst.findITerm(pin)
            if iterm is None:
                stop(f"{inst.getMaster().getName()} has no pin {pin}")
            if source == "old":
                net = old_net
            elif source == "high":
                net = high_tie(group)
            elif source.startswith("gate"):
                net = outputs[int(source[4:])]
            elif source in terms:
                net = terms[source]
            else:
                stop(f"unknown source {source}")
            connect(iterm, net)
        output = next(iterm for iterm in inst.getITerms() if iterm.isOutputSignal())
        net = odb.dbNet.create(block, f"eco2_{re.sub(r'[^A-Za-z0-9]+', '_', register.getName())}{index}")
        if net is None:
            stop(f"cannot create the output net of {inst.getName()}")
        output.connect(net)
        touch(net)
        new_nets.append(net)
        outputs[index] = net
    edit["pin"].connect(outputs[len(gates) - 1])
    edit["new_net"] = outputs[len(gates) - 1]
    report.append(f"  {register.getName()}/{edit['pin'].getMTerm().getName()}: {old_net.getName()} -> "
                  f"{edit['new_net'].getName()}")
report.append("")

# The pins whose connection changed: every pin of a taken spare cell and
# each register's D pin
changed_pins = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in taken for iterm in inst.getITerms()
                if iterm.getNet() is not None and iterm.getSigType() == "SIGNAL"]
changed_pins += [f"{edit['register'].getName()}/{edit['pin'].getMTerm().getName()}" for edit in edits]

# The wires that the change joins, straight from driver to load
# The plan's budget holds a wire of the spare reach (150 um) unbuffered on
# a clk_core path; a longer one stands if the extracted timing of the ECO
# meets every check, up to eco_max_wire, beyond which the change would need
# repeaters that a metal-only ECO may not have.
report.append("Wire lengths of the taken cells, straight line")
long_wires = []
for inst in taken:
    box = inst.getBBox()
    here = ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getName().startswith("spare_"):
            continue
        if iterm.isInputSignal():
            others = [driver_of(net)]
        else:
            others = [other for other in net.getITerms() if other.isInputSignal()]
        for other in others:
            if not isinstance(other, odb.dbITerm) or other.getInst().getId() == inst.getId():
                continue
            far = math.hypot(*(a - b for a, b in zip(point_of(other), here))) / dbu
            report.append(f"  {inst.getName()}/{iterm.getMTerm().getName()} to "
                          f"{other.getInst().getName()}/{other.getMTerm().getName()}: {far:.1f} um")
            long_wires.append(far > reach)
            if far > max_wire:
                stop(f"{inst.getName()} lies {far:.0f} um from {other.getInst().getName()}, beyond "
                     f"{max_wire:.0f} um")
report.append(f"  {sum(long_wires)} of {len(long_wires)} wires exceed the reach of {reach:.0f} um")
report.append("")

# A tie net that lost every load keeps its tie cell, which an ECO leaves
report.append(f"Touched nets: {len(touched)}")
for name in sorted(touched):
    net = touched[name]
    report.append(f"  {name} ({len(net.getITerms())} pins)")
print(f"eco: {len(taken)} spare cells taken, {len(new_nets)} new nets, {len(touched)} nets touched")

with open(f"{build_dir}/eco.json", "w") as handle:
    json.dump({"start": config["eco_start"], "terms": {name: net.getName() for name, net in terms.items()},
               "spares": [inst.getName() for inst in taken],
               "touched": sorted(touched), "new_nets": [net.getName() for net in new_nets],
               "changed_pins": sorted(changed_pins)}, handle, indent=1)
with open(f"{report_dir}/eco.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
design.writeDb(f"{build_dir}/rewired.odb")
design.evalTclString(f"write_def {build_dir}/rewired.def")
print(f"eco: wrote {build_dir}/rewired.odb and rewired.def")
