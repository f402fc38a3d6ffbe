# Functional ECO on a routed database

import json
import math
import re
import sys

sys.path.insert(0, "flow")
import flowconfig
import odb
from openroad import Design, Tech

config = flowconfig.Config()
build_dir = config["build_dir"]
report_dir = config["report_dir"]
prefix = config["eco_prefix"]
patterns = [re.compile(pattern) for pattern in config.list("eco_registers")]
flop_master_name = config["tech(flop)"]
scan_flop_name = config["tech(scan_flop)"]
cluster_size = int(config["cts_cluster_size"])
max_fanout = int(config["eco_max_fanout"])

tech = Tech()
design = Design(tech)
design.readDb(config["eco_start"])
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
diameter = float(config["cts_cluster_diameter"]) * dbu
tcl = design.evalTclString
print(f"eco: start {config['eco_start']}, {len(block.getInsts())} instances")


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def plain(name):
    return name.replace("\\", "")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def distance(a, b):
    return math.hypot(a[0] - b[0], a[1] - b[1])


def is_sequential(master):
    pins = {term.getName() for term in master.getMTerms()}
    return "CLK" in pins or "GATE" in pins or "GATE_N" in pins


def is_logic(inst):
    master = inst.getMaster()
    return master.isCore() and not master.isBlock() and not is_sequential(master) \
        and not inst.isFixed()


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def loads(net):
    return [term for term in net.getITerms() if term.isInputSignal()]


# Record every net whose pins change, for the incremental route
touched = set()


def connect(term, net):
    old = term.getNet()
    if old is not None and old.getId() == net.getId():
        return
    if old is not None:
        touched.add(old.getName())
        term.disconnect()
    term.connect(net)
    touched.add(net.getName())


net_serial = 0


def new_net(name=None):
    global net_serial
    if name is None:
        name = f"{prefix}_net_{net_serial}"
        net_serial += 1
    net = odb.dbNet_create(block, name)
    if net is None:
        raise SystemExit(f"eco: cannot create net {name}")
    return net


# Read the patched netlist
with open(f"{build_dir}/synth.json") as handle:
    netlist = json.load(handle)["modules"][config["design"]]
cells = netlist["cells"]
bit_driver = {}
bit_name = {}
input_bits = {}
for name, port in netlist["ports"].items():
    if port["direction"] == "input":
        for index, bit in enumerate(port["bits"]):
            input_bits[bit] = name if len(port["bits"]) == 1 else f"{name}[{index}]"
for name, cell in cells.items():
    for pin, bits in cell["connections"].items():
        if cell.get("port_directions", {}).get(pin) == "output":
            for bit in bits:
                bit_driver[bit] = (name, pin)
for name, info in sorted(netlist["netnames"].items(), key=lambda item: item[1]["hide_name"]):
    for index, bit in enumerate(info["bits"]):
        if isinstance(bit, int) and bit not in bit_name:
            bit_name[bit] = name if len(info["bits"]) == 1 else f"{name}[{index}]"


def boundary(cell):
    if "port_directions" not in cell:
        return True
    master = db.findMaster(cell["type"])
    return master is None or master.isBlock() or is_sequential(master)


# Select the registers whose next state the ECO takes from the patched netlist
changed = sorted(name for name, cell in cells.items()
                 if "CLK" in cell["connections"] and any(pattern.fullmatch(name) for pattern in patterns))
if not changed:
    raise SystemExit("eco: no register of the patched netlist matches eco_registers")
kept = [name for name in changed if block.findInst(escaped(name)) is not None]
added_flops = [name for name in changed if name not in kept]
print(f"eco: {len(changed)} registers take new logic, {len(added_flops)} of them new")


# Find the old fan-in of the kept registers, in the routed database
def old_cone(net, found):
    term = driver(net) if net is not None else None
    if term is None:
        return
    inst = term.getInst()
    if inst.getName() in found or not is_logic(inst):
        return
    found[inst.getName()] = inst
    for pin in inst.getITerms():
        if pin.isInputSignal() and pin.getNet() is not None:
            old_cone(pin.getNet(), found)


old_cells = {}
for name in kept:
    old_cone(block.findInst(escaped(name)).findITerm("D").getNet(), old_cells)
print(f"eco: {len(old_cells)} cells in the old fan-in")

# Take out the fill and start the incremental route
tcl("source flow/setup.tcl")
tcl("remove_fillers")
tcl(f"set_routing_layers -signal {'-'.join(config.list('signal_layers'))} "
    f"-clock {'-'.join(config.list('clock_layers'))}")
layer_adjustments = config.list("grt_layer_adjustments")
for layer, adjustment in zip(layer_adjustments[0::2], layer_adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -start_incremental")
start_insts = {inst.getName(): (inst.getMaster().getName(), tuple(inst.getLocation()))
               for inst in block.getInsts()}

# Create the new registers as scan flops
scan_master = db.findMaster(scan_flop_name)
bit_net = {}
added = []
for name in added_flops:
    cell = cells[name]
    if cell["type"] != flop_master_name:
        raise SystemExit(f"eco: {name} is a {cell['type']}, not {flop_master_name}")
    inst = odb.dbInst_create(block, scan_master, escaped(name))
    added.append(inst)
    q_bit = cell["connections"]["Q"][0]
    net = new_net(escaped(bit_name[q_bit]))
    inst.findITerm("Q").connect(net)
    touched.add(net.getName())
    bit_net[q_bit] = net


# Map a bit of the patched netlist that the cones start from to its net
# A register or block output maps to the net on the same pin in the
# database. An input port maps to the output of its port buffer.
def boundary_net(bit):
    if bit in bit_net:
        return bit_net[bit]
    if bit in input_bits:
        term = {plain(port.getName()): port for port in block.getBTerms()}.get(input_bits[bit])
        if term is None:
            raise SystemExit(f"eco: no port {input_bits[bit]}")
        net = term.getNet()
        sinks = loads(net)
        if len(sinks) == 1 and sinks[0].getInst().getMaster().getName().startswith("sg13g2_buf"):
            net = sinks[0].getInst().findITerm("X").getNet()
        bit_net[bit] = net
        return net
    if bit not in bit_driver:
        raise SystemExit(f"eco: bit {bit} ({bit_name.get(bit)}) has no driver")
    name, pin = bit_driver[bit]
    inst = block.findInst(escaped(name))
    if inst is None:
        raise SystemExit(f"eco: {name} drives a cone but is not in the database")
    term = inst.findITerm(pin)
    net = term.getNet()
    if net is None:
        net = new_net()
        connect(term, net)
    bit_net[bit] = net
    return net


# Copy the fan-in of each changed register from the patched netlist
# A gate whose master and input nets match a gate of the database is that
# gate, so the cone reuses what the routed design already has.
reused = set()
serial = 0


def cone_net(bit):
    global serial
    if bit in bit_net:
        return bit_net[bit]
    if bit in ("0", "1"):
        raise SystemExit("eco: a constant reaches a cone; tie cells are not handled")
    if bit in input_bits or bit not in bit_driver or boundary(cells[bit_driver[bit][0]]):
        return boundary_net(bit)
    name, out_pin = bit_driver[bit]
    cell = cells[name]
    inputs = {}
    for pin, bits in cell["connections"].items():
        if cell["port_directions"][pin] == "input":
            inputs[pin] = cone_net(bits[0])
    match = None
    first = next(iter(inputs.values()), None)
    for term in loads(first) if first is not None else []:
        inst = term.getInst()
        if inst.getMaster().getName() != cell["type"]:
            continue
        if all(inst.findITerm(pin).getNet() is not None and inst.findITerm(pin).getNet().getId() == net.getId()
               for pin, net in inputs.items()):
            output = inst.findITerm(out_pin).getNet()
            if output is not None:
                match = output
                reused.add(inst.getName())
                break
    if match is None:
        master = db.findMaster(cell["type"])
        inst = odb.dbInst_create(block, master, f"{prefix}_{serial}")
        serial += 1
        added.append(inst)
        for pin, net in inputs.items():
            connect(inst.findITerm(pin), net)
        match = new_net()
        connect(inst.findITerm(out_pin), match)
    bit_net[bit] = match
    return match


for name in changed:
    inst = block.findInst(escaped(name))
    d_net = cone_net(cells[name]["connections"]["D"][0])
    connect(inst.findITerm("D"), d_net)


# Sweep the old gates that now drive nothing
removed = []
sweeping = True
while sweeping:
    sweeping = False
    for name, inst in list(old_cells.items()):
        outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
        if any(term.getNet() is not None and (loads(term.getNet()) or term.getNet().getBTerms())
               for term in outputs):
            continue
        for term in inst.getITerms():
            if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND"):
                touched.add(term.getNet().getName())
        removed.append((name, inst.getMaster().getName()))
        nets = [term.getNet() for term in outputs if term.getNet() is not None]
        odb.dbInst_destroy(inst)
        for net in nets:
            if not net.getITerms() and not net.getBTerms():
                touched.discard(net.getName())
                odb.dbNet_destroy(net)
        del old_cells[name]
        sweeping = True
print(f"eco: {len(added)} cells added, {len(reused)} gates reused, {len(removed)} removed")


# Pick, among the database nets on the same pin of registers that share
# the new register's source, the one nearest to a point
def sibling_net(name, pin, point):
    bit = cells[name]["connections"][pin][0]
    best = None
    for other, cell in cells.items():
        if other == name or cell["connections"].get(pin, [None])[0] != bit:
            continue
        inst = block.findInst(escaped(other))
        if inst is None or inst.findITerm(pin) is None or inst.findITerm(pin).getNet() is None:
            continue
        gap = distance(centre(inst), point)
        if best is None or gap < best[0]:
            best = (gap, inst)
    if best is None:
        raise SystemExit(f"eco: no register in the database shares {name}/{pin}")
    return best[1]


# Find the cells and ports of the routed design that a new register samples
# The search runs back through new gates and stops at any start cell.
def sources(inst, seen=None):
    seen = set() if seen is None else seen
    found = []
    for term in inst.getITerms():
        if not term.isInputSignal() or term.getMTerm().getName() in ("CLK", "RESET_B", "SCE", "SCD"):
            continue
        net = term.getNet()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        source = driver(net)
        if source is None:
            found.extend(centre_of_port(port) for port in net.getBTerms())
        elif source.getInst().getName() in start_insts:
            found.append(centre(source.getInst()))
        elif is_logic(source.getInst()):
            found.extend(sources(source.getInst(), seen))
    return found


def centre_of_port(port):
    box = port.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


# Give each new cell a start location
# A new register stands beside the start cells that it samples, so that a
# long wire lies on a path from register to register and not behind a port
# budget. A register that samples only new cells stands beside the
# registers whose logic changes, and every new gate goes to the mean of the
# pins that it joins.
def spread():
    new = {inst.getName() for inst in added}
    location = {}
    pinned = set()
    anchor = mean([centre(inst) for inst in kept_insts])
    for inst in added:
        location[inst.getName()] = anchor
        if inst.getMaster().getName() == scan_flop_name:
            points = sources(inst)
            if points:
                location[inst.getName()] = mean(points)
            pinned.add(inst.getName())
    for _ in range(20):
        for inst in added:
            if inst.getName() in pinned:
                continue
            points = []
            for term in inst.getITerms():
                net = term.getNet()
                if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
                    continue
                for other in net.getITerms():
                    other_inst = other.getInst()
                    if other_inst == inst:
                        continue
                    if other_inst.getName() in new:
                        points.append(location[other_inst.getName()])
                    elif other_inst.isPlaced():
                        points.append(centre(other_inst))
            if points:
                location[inst.getName()] = mean(points)
    return location


kept_insts = [block.findInst(escaped(name)) for name in kept]
location = spread()


# Group the new registers by location, at most a leaf cluster each
# Each group starts from the register farthest from the rest and takes its
# nearest neighbours within the tree's cluster diameter.
def group_flops(flops):
    remaining = list(flops)
    groups = []
    while remaining:
        centroid = mean([location[f.getName()] for f in remaining])
        seed = max(remaining, key=lambda f: distance(location[f.getName()], centroid))
        near = sorted((f for f in remaining
                       if distance(location[f.getName()], location[seed.getName()]) <= diameter),
                      key=lambda f: distance(location[f.getName()], location[seed.getName()]))
        size = min(cluster_size, math.ceil(len(near) / math.ceil(len(near) / cluster_size)))
        groups.append(near[:size])
        remaining = [f for f in remaining if f not in near[:size]]
    return groups


# Feed a group of new pins from a net of the same signal
# A net below the fanout limit takes them. Otherwise a copy of the net's
# buffer, on the buffer's own input, drives them, or the copy moves up
# through plain buffers until an input net has room.
def feed(terms, net, point, name):
    if len(loads(net)) + len(terms) <= max_fanout:
        for term in terms:
            connect(term, net)
        return None
    source = driver(net).getInst()
    while True:
        upstream = [t for t in source.getITerms() if t.isInputSignal()]
        if len(upstream) != 1:
            raise SystemExit(f"eco: {net.getName()} is full and {source.getName()} is no buffer")
        parent = upstream[0].getNet()
        if len(loads(parent)) < max_fanout:
            break
        above = driver(parent)
        if above is None or not above.getInst().getMaster().getName().startswith("sg13g2_buf"):
            raise SystemExit(f"eco: no room on the nets that feed {net.getName()}")
        source = above.getInst()
    buffer = odb.dbInst_create(block, source.getMaster(), name)
    added.append(buffer)
    connect(buffer.findITerm(upstream[0].getMTerm().getName()), parent)
    output = new_net(f"{name}_net")
    output.setSigType(net.getSigType())
    connect([t for t in buffer.getITerms() if t.isOutputSignal()][0], output)
    for term in terms:
        connect(term, output)
    location[buffer.getName()] = point
    return (buffer.getName(), source.getName(), parent.getName(), len(terms))


new_flops = [block.findInst(escaped(name)) for name in added_flops]
groups = group_flops(new_flops)

# Clock each group from a copy of the nearest leaf buffer
# The leaves of the tree already drive the Liberty fanout limit, so a copy
# of the nearest leaf buffer on that leaf's parent net drives the group,
# at the depth and with the insertion delay of the leaf it copies.
clock_buffers = []
leaf_report = []
for index, members in enumerate(groups):
    point = mean([location[m.getName()] for m in members])
    sibling = sibling_net(plain(members[0].getName()), "CLK", point)
    leaf = sibling.findITerm("CLK").getNet()
    row = feed([m.findITerm("CLK") for m in members], leaf, point, f"{prefix}_clkbuf_{index}")
    if row is not None:
        clock_buffers.append(row[0])
    leaf_report.append(row or (None, None, leaf.getName(), len(members)))

# Reset each group from the nearest register of the same reset
feed_report = []
for index, members in enumerate(groups):
    point = mean([location[m.getName()] for m in members])
    sibling = sibling_net(plain(members[0].getName()), "RESET_B", point)
    row = feed([m.findITerm("RESET_B") for m in members], sibling.findITerm("RESET_B").getNet(), point,
               f"{prefix}_resetbuf_{index}")
    if row is not None:
        feed_report.append(row)


# Trace each chain back from its scan output to its scan input
def trace_chain(scan_in, scan_out):
    net = {plain(port.getName()): port for port in block.getBTerms()}[scan_out].getNet()
    flops = []
    for _ in range(100000):
        source = driver(net) if net is not None else None
        if source is None:
            ports = [port for port in net.getBTerms() if port.getIoType() == "INPUT"] if net else []
            if ports and plain(ports[0].getName()) == scan_in:
                flops.reverse()
                return flops
            break
        inst = source.getInst()
        if inst.findITerm("SCD") is not None:
            flops.append(inst)
            net = inst.findITerm("SCD").getNet()
        elif inst.getMaster().getName() == config["tech(lockup_latch)"]:
            net = inst.findITerm("D").getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.isInputSignal()]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    raise SystemExit(f"eco: the chain to {scan_out} does not reach {scan_in}")


chains = [flowconfig.split(entry)[:2] for entry in config.list("scan_chains")]
lengths_before = [len(trace_chain(*chain)) for chain in chains]

# Share the new registers out so that the chains stay balanced
# Each chain takes new registers until it reaches the mean length. Each
# register, the most remote first, goes to the chain with room whose flop
# on the same clock is nearest. Each group of a chain's share within the
# cluster diameter goes in ahead of that chain's flop nearest to it, in a
# path that ends beside it, and takes its scan enable from the nearest
# scan flop's net.
clock_bit = cells[added_flops[0]]["connections"]["CLK"][0]
same_clock = {escaped(other) for other, cell in cells.items()
              if cell["connections"].get("CLK", [None])[0] == clock_bit}
room = list(lengths_before)
for _ in new_flops:
    room[room.index(min(room))] += 1
room = [after - before for after, before in zip(room, lengths_before)]
chain_flops = [[inst for inst in trace_chain(*chain) if inst.getName() in same_clock] for chain in chains]
centroid = mean([location[f.getName()] for f in new_flops])
share = [[] for _ in chains]
for flop in sorted(new_flops, key=lambda f: -distance(location[f.getName()], centroid)):
    point = location[flop.getName()]
    choice = min((index for index in range(len(chains)) if room[index] > 0 and chain_flops[index]),
                 key=lambda index: min(distance(centre(inst), point) for inst in chain_flops[index]))
    share[choice].append(flop)
    room[choice] -= 1
new_names = {flop.getName() for flop in new_flops}
all_scan_flops = [inst for inst in block.getInsts() if inst.findITerm("SCE") is not None
                  and inst.findITerm("SCE").getNet() is not None and inst.getName() not in new_names]
insertions = []
serial_enable = 0
for index, members in enumerate(share):
    for cluster in group_flops(members) if members else []:
        point = mean([location[m.getName()] for m in cluster])
        chain_next = min(chain_flops[index], key=lambda inst: distance(centre(inst), point))
        path = []
        remaining = list(cluster)
        while remaining:
            if not path:
                pick = max(remaining, key=lambda inst: distance(location[inst.getName()], centre(chain_next)))
            else:
                pick = min(remaining, key=lambda inst: distance(location[inst.getName()],
                                                                  location[path[-1].getName()]))
            path.append(pick)
            remaining.remove(pick)
        previous = chain_next.findITerm("SCD").getNet()
        for inst in path:
            connect(inst.findITerm("SCD"), previous)
            previous = inst.findITerm("Q").getNet()
        connect(chain_next.findITerm("SCD"), previous)
        enable_flop = min(all_scan_flops, key=lambda inst: distance(centre(inst), point))
        row = feed([m.findITerm("SCE") for m in path], enable_flop.findITerm("SCE").getNet(), point,
                   f"{prefix}_enablebuf_{serial_enable}")
        serial_enable += 1
        if row is not None:
            feed_report.append(row)
        insertions.append((chains[index][1], path, chain_next))
lengths_after = [len(trace_chain(*chain)) for chain in chains]


# Place the new cells with every other cell locked
for inst in added:
    x, y = location[inst.getName()]
    inst.setLocation(int(x), int(y))
    inst.setPlacementStatus("PLACED")
locked = []
for inst in block.getInsts():
    if inst.getPlacementStatus() == "PLACED" and inst.getName() in start_insts:
        inst.setPlacementStatus("LOCKED")
        locked.append(inst)
tcl("detailed_placement")
for inst in locked:
    inst.setPlacementStatus("PLACED")
tcl("connect_supplies")
tcl("check_placement -verbose")
moved = [name for name, (master, point) in start_insts.items()
         if block.findInst(name) is not None and tuple(block.findInst(name).getLocation()) != point]

# Route the touched nets again
for inst in added:
    for term in inst.getITerms():
        if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND"):
            touched.add(term.getNet().getName())
rerouted = []
for name in sorted(touched):
    net = block.findNet(name)
    if net is None:
        continue
    wire = net.getWire()
    if wire is not None:
        odb.dbWire_destroy(wire)
    rerouted.append(name)
print(f"eco: {len(rerouted)} nets to route")
tcl("global_route -end_incremental")
drc_report = f"{report_dir}/eco_drc.rpt"
end_iteration = config["drt_end_iteration"]
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
rounds = 0
while int(tcl("check_antennas")) > 0 and rounds < int(config["drt_antenna_rounds"]):
    tcl("repair_antennas sg13g2_antennanp -iterations 1")
    tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {end_iteration} -verbose 1")
    rounds += 1
antennas = int(tcl(f"check_antennas -report_file {report_dir}/eco_antennas.txt"))
tcl(f"filler_placement {{{' '.join(config.list('tech(fill_cells)'))}}}")
tcl("connect_supplies")
tcl("check_placement -verbose")
tcl("save_stage routed")
tcl(f"write_def {build_dir}/routed.def")

# Report
inserted = [(scan_out, len(path), plain(chain_next.getName())) for scan_out, path, chain_next in insertions]
markers = 0
try:
    with open(drc_report) as handle:
        markers = len(re.findall(r"^\s*violation type:", handle.read(), re.M))
except OSError:
    pass
summary = {
    "registers with new logic": len(changed),
    "registers added": len(added_flops),
    "logic cells added": len(added) - len(added_flops) - len(clock_buffers) - len(feed_report),
    "clock buffers added": len(clock_buffers),
    "reset and enable buffers added": len(feed_report),
    "cells added": len(added),
    "gates reused": len(reused),
    "cells removed": len(removed),
    "cells moved": len(moved),
    "nets rerouted": len(rerouted),
    "router violations": markers,
    "antenna violations": antennas,
    "antenna repair rounds": rounds,
}
with open(f"{report_dir}/eco.txt", "w") as handle:
    handle.write(f"Functional ECO of {config['design']} on {config['eco_start']}\n\n")
    for key, value in summary.items():
        handle.write(f"{key:<28} {value:10d}\n")
    handle.write("\nScan chains: scan output, flops before and after\n")
    for (scan_in, scan_out), before, after in zip(chains, lengths_before, lengths_after):
        handle.write(f"  {scan_out}  {before}  {after}\n")
    handle.write("\nScan insertions: scan output, new flops, chain flop that they go ahead of\n")
    for scan_out, count, ahead in inserted:
        handle.write(f"  {scan_out}  {count}  {ahead}\n")
    handle.write("\nClock of each group: new buffer, copied buffer, its input net, registers\n")
    for row in leaf_report:
        handle.write("  " + "  ".join(str(item) for item in row) + "\n")
    handle.write("\nReset and scan enable buffers: new buffer, copied buffer, its input net, pins\n")
    for row in feed_report:
        handle.write("  " + "  ".join(str(item) for item in row) + "\n")
    for title, entries in (("Registers with new logic", changed),
                           ("Cells added", [f"{plain(i.getName())} {i.getMaster().getName()}" for i in added]),
                           ("Cells removed", [f"{plain(n)} {m}" for n, m in removed]),
                           ("Gates reused", sorted(plain(n) for n in reused)),
                           ("Cells moved", [plain(n) for n in moved]),
                           ("Nets rerouted", [plain(n) for n in rerouted])):
        handle.write(f"\n{title}\n")
        for entry in entries:
            handle.write(f"  {entry}\n")
with open(f"{build_dir}/eco.json", "w") as handle:
    json.dump({"summary": summary, "added": [plain(i.getName()) for i in added],
               "removed": [plain(n) for n, _ in removed], "moved": [plain(n) for n in moved],
               "rerouted": [plain(n) for n in rerouted],
               "chains": {chain[1]: [before, after] for chain, before, after in zip(chains, lengths_before, lengths_after)}},
              handle, indent=1)
print(open(f"{report_dir}/eco.txt").read().split("\nRegisters with new logic")[0])
