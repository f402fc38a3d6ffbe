# Scan chain stitching by location

import fnmatch
import json
import math
import sys

sys.path.insert(0, "flow")
import flowconfig
import odb
from openroad import Design, Tech

config = flowconfig.Config()
build_dir = config["build_dir"]
report_dir = config["report_dir"]
tech = Tech()
design = Design(tech)
design.readDb(f"{build_dir}/spares.odb")
block = design.getBlock()
db = block.getDb()
die = block.getDieArea()
clock_gate = config["tech(clock_gate)"]
lockup_master = db.findMaster(config["tech(lockup_latch)"])
tie_hi_master = db.findMaster(flowconfig.split(config["tech(tie_hi)"])[0])
tie_hi_port = flowconfig.split(config["tech(tie_hi)"])[1]
first_stage = config["sync_first_stage"]


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_root(flop):
    """Follow the clock pin back through buffers, inverters and clock gates to a port."""
    net = flop.findITerm("CLK").getNet()
    for _ in range(64):
        if net is None:
            return None
        driver = driver_of(net)
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return plain(driver.getName())
        inst = driver.getInst()
        inputs = [term for term in inst.getITerms()
                  if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
        if inst.getMaster().getName() == clock_gate:
            net = inst.findITerm("CLK").getNet()
        elif len(inputs) == 1:
            net = inputs[0].getNet()
        else:
            return plain(inst.getName())
    return None


def hilbert(x, y, size):
    """Distance of cell (x, y) along a Hilbert curve over a size by size grid."""
    distance = 0
    step = size // 2
    while step > 0:
        rx = 1 if x & step else 0
        ry = 1 if y & step else 0
        distance += step * step * ((3 * rx) ^ ry)
        if ry == 0:
            if rx == 1:
                x = size - 1 - x
                y = size - 1 - y
            x, y = y, x
        step //= 2
    return distance


def centre(inst):
    box = inst.getBBox()
    return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2


ports = {plain(term.getName()): term for term in block.getBTerms()}


def port_location(name):
    term = ports[name]
    for pin in term.getBPins():
        box = pin.getBBox()
        return (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
    return die.xMin(), die.yMin()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def output_net(term, name):
    """Net on an output pin, made if the pin is open."""
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        term.connect(net)
    return net


# Sort the scan flops by clock and by place
grid = 1024
scale = max(die.dx(), die.dy()) / grid
groups = {}
for inst in block.getInsts():
    if inst.findITerm("SCE") is None or inst.findITerm("SCD") is None:
        continue
    root = clock_root(inst)
    x, y = centre(inst)
    key = hilbert(min(grid - 1, int((x - die.xMin()) / scale)), min(grid - 1, int((y - die.yMin()) / scale)), grid)
    groups.setdefault(root, []).append((key, inst.getName(), inst))
for root in groups:
    groups[root] = [inst for _, _, inst in sorted(groups[root], key=lambda item: item[:2])]
    print(f"scan: {len(groups[root])} flops on {root}")

# Share the flops out so that the chains are of equal length
chains = []
for entry in config.list("scan_chains"):
    fields = flowconfig.split(entry)
    chains.append({"scan_in": fields[0], "scan_out": fields[1], "clocks": fields[2:], "segments": []})
unknown = [root for root in groups if not any(root in chain["clocks"] for chain in chains)]
if unknown:
    sys.exit(f"scan: flops on {', '.join(str(root) for root in unknown)} belong to no chain")
total = sum(len(flops) for flops in groups.values())
budgets = [total // len(chains) + (1 if index < total % len(chains) else 0) for index in range(len(chains))]
for position in range(max(len(chain["clocks"]) for chain in chains)):
    for root, flops in groups.items():
        for index, chain in enumerate(chains):
            if len(chain["clocks"]) > position and chain["clocks"][position] == root and flops:
                taken = min(budgets[index], len(flops))
                chain["segments"].append(flops[:taken])
                groups[root] = flops = flops[taken:]
                budgets[index] -= taken
left = sum(len(flops) for flops in groups.values())
if left:
    sys.exit(f"scan: {left} flops found no room in the chains")

# Order each chain from its scan input and keep synchronizer first stages
# off the end of every segment, since the last flop of a segment feeds a
# lockup latch or the scan output beside its own second stage
for chain in chains:
    segments = [segment for segment in chain["segments"] if segment]
    if len(segments) == 1 and distance(centre(segments[0][-1]), port_location(chain["scan_in"])) < \
            distance(centre(segments[0][0]), port_location(chain["scan_in"])):
        segments[0].reverse()
    chain["segments"] = segments
    for last in segments:
        if not fnmatch.fnmatchcase(plain(last[-1].getName()), first_stage):
            continue
        for index in range(len(last) - 2, -1, -1):
            if not fnmatch.fnmatchcase(plain(last[index].getName()), first_stage):
                last.append(last.pop(index))
                break
        else:
            sys.exit(f"scan: a segment of the chain to {chain['scan_out']} can only end on a synchronizer "
                     f"first stage")

# Stitch
# A lockup latch, open while the launching clock is low, sits wherever a
# chain passes from one clock to another, so that the next flop sees the
# data half a cycle later.
enable_net = ports[config["scan_enable"]].getNet()
lockups = 0
records = []
for number, chain in enumerate(chains):
    scan_in = ports.get(chain["scan_in"])
    scan_out = ports.get(chain["scan_out"])
    if scan_in is None or scan_out is None:
        sys.exit(f"scan: no port {chain['scan_in']} or {chain['scan_out']}")
    previous = scan_in.getNet()
    previous_flop = None
    order = []
    for segment in chain["segments"]:
        if previous_flop is not None:
            lockups += 1
            latch = odb.dbInst.create(block, lockup_master, f"scan_lockup_{number}_{lockups}")
            tie = odb.dbInst.create(block, tie_hi_master, f"scan_lockup_tie_{number}_{lockups}")
            x, y = previous_flop.getLocation()
            for inst in (latch, tie):
                inst.setLocation(x, y)
                inst.setPlacementStatus("PLACED")
            # The net's name differs from the tie cell's, because a Verilog
            # netlist cannot hold a wire and an instance of one name.
            tie_net = odb.dbNet.create(block, f"scan_lockup_{number}_{lockups}_reset_b")
            tie.findITerm(tie_hi_port).connect(tie_net)
            latch.findITerm("RESET_B").connect(tie_net)
            latch.findITerm("D").connect(previous)
            latch.findITerm("GATE_N").connect(previous_flop.findITerm("CLK").getNet())
            previous = output_net(latch.findITerm("Q"), f"scan_lockup_{number}_{lockups}_q")
            order.append(plain(latch.getName()))
        for flop in segment:
            flop.findITerm("SCD").connect(previous)
            flop.findITerm("SCE").connect(enable_net)
            previous = output_net(flop.findITerm("Q"), f"{plain(flop.getName())}_scan_q")
            previous_flop = flop
            order.append(plain(flop.getName()))

    # Take the scan output off its tie cell and drive it from the chain
    old_net = scan_out.getNet()
    if old_net is not None:
        driver = driver_of(old_net)
        scan_out.disconnect()
        if isinstance(driver, odb.dbITerm) and len(old_net.getITerms()) == 1 and not old_net.getBTerms():
            tie_cell = driver.getInst()
            odb.dbInst.destroy(tie_cell)
            odb.dbNet.destroy(old_net)
    if previous.getBTerms():
        buffer = odb.dbInst.create(block, db.findMaster("sg13g2_buf_1"), f"scan_out_buffer_{number}")
        buffer.setLocation(*previous_flop.getLocation())
        buffer.setPlacementStatus("PLACED")
        buffer.findITerm("A").connect(previous)
        previous = odb.dbNet.create(block, f"scan_out_{number}")
        buffer.findITerm("X").connect(previous)
    scan_out.connect(previous)
    length = sum(len(segment) for segment in chain["segments"])
    wire = 0
    points = [port_location(chain["scan_in"])]
    points += [centre(flop) for segment in chain["segments"] for flop in segment]
    points.append(port_location(chain["scan_out"]))
    for a, b in zip(points, points[1:]):
        wire += distance(a, b)
    records.append({"scan_in": chain["scan_in"], "scan_out": chain["scan_out"], "length": length,
                    "clocks": chain["clocks"], "lockups": len(chain["segments"]) - 1,
                    "wire_um": round(wire / block.getDbUnitsPerMicron()), "order": order})
    print(f"scan: {chain['scan_in']} to {chain['scan_out']}, {length} flops, "
          f"{len(chain['segments']) - 1} lockup latches, {records[-1]['wire_um']} um")

# Join the new cells to the supplies by the rules that the grid stage stored
block.globalConnect(False, False)

# Save
design.writeDb(f"{build_dir}/scan.odb")
with open(f"{build_dir}/scan_chains.json", "w") as handle:
    json.dump(records, handle, indent=1)
with open(f"{report_dir}/scan.txt", "w") as handle:
    handle.write(f"Scan chains of {config['design']}\n\n")
    handle.write(f"{'input':14s} {'output':14s} {'flops':>6s} {'lockups':>8s} {'wire, um':>9s}  clocks\n")
    for record in records:
        handle.write(f"{record['scan_in']:14s} {record['scan_out']:14s} {record['length']:6d} "
                     f"{record['lockups']:8d} {record['wire_um']:9d}  {' '.join(record['clocks'])}\n")
print(f"scan: wrote {build_dir}/scan.odb")
