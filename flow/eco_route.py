# Route the nets that the metal-only ECO touched, with every other wire held
#
# OpenROAD's detailed router rips up and reroutes the neighbours of the
# nets that it routes, whatever their wire type. Every untouched signal
# net is therefore made special for the route, with a copy of its shapes
# as special wires, which the router keeps as fixed shapes. Once the
# touched nets are routed, the copies go and the nets are regular again,
# with their own wires, which were never removed. The script checks that
# every held net ends with the shapes that it started with.

import hashlib
import json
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
threads = os.environ.get("THREADS", "8")
low_layer, high_layer = config.list("eco_route_layers")
release_low, release_high = config.list("eco_release_layers")

tech = Tech()
design = Design(tech)
tcl = design.evalTclString
# The scratch session starts from the rewired DEF on the level's technology
# and libraries: from the database, the router's access point update
# stopped with a segmentation fault in dbITerm::setAccessPoint.
design.readDb(config["eco_tech"])
if design.getBlock() is not None:
    sys.exit(f"eco_route: {config['eco_tech']} already holds a block")
for name in config.list("blocks"):
    tcl(f"read_lef build/{name}/abstract/{name}.lef")
design.readDef(f"{build_dir}/rewired.def")
block = design.getBlock()
db = block.getDb()
dbu = block.getDbUnitsPerMicron()
eco = json.load(open(f"{build_dir}/eco.json"))
touched = set(eco["touched"])


def wire_patches(wire):
    """Patches of a wire (the router's RECT shapes): layer and box.

    dbWirePathItr leaves them out. The decoder gives a patch's offsets only
    through reference arguments, which the Python binding lacks, so they
    are read from the wire's data: the RECT opcode and the three operands
    after it hold the offsets from the last point."""
    patches = []
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    points = {}
    current = (0, 0)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        junction = decoder.getJunctionId()
        if opcode in (odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE):
            current = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.POINT:
            current = tuple(decoder.getPoint())
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            current = tuple(decoder.getPoint_ext()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = (wire.getData(junction + offset) for offset in range(4))
            patches.append(("rect", decoder.getLayer(), current[0] + x1, current[1] + y1,
                            current[0] + x2, current[1] + y2))
        points[junction] = current
    return patches


def wire_shapes(wire):
    """Shapes of a wire: layer or via name and box, in order, then its patches."""
    shapes = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                via = box.getTechVia() or box.getVia()
                x, y = box.getViaXY()
                shapes.append(("via", via, x, y))
            else:
                shapes.append(("rect", box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return shapes + wire_patches(wire)


def signature(shapes):
    text = ";".join(f"{kind}:{item.getName()}:{','.join(map(str, rest))}" for kind, item, *rest in shapes)
    return hashlib.sha256(text.encode()).hexdigest()


# Nets that the change makes reroute
# A held wire that crosses a pin of a touched net, or stands within the
# release margin of one, would short or crowd the new connection: a spare
# cell's pins were free in the base, and its neighbours' wires may run
# over them. Those nets are rerouted with the touched ones. The router's
# violations between a touched and a held net add more, round by round.
margin = int(config.number("eco_release_margin") * dbu)
rounds = int(config["eco_route_rounds"])
pin_boxes = {}
changed_pins = []
for name in eco["changed_pins"]:
    inst_name, pin = name.rsplit("/", 1)
    inst = block.findInst(inst_name)
    if inst is None or inst.findITerm(pin) is None:
        sys.exit(f"eco_route: no pin {name}")
    changed_pins.append(inst.findITerm(pin))
for iterm in changed_pins:
    if True:
        for layer, rect in iterm.getGeometries():
            # The pin's own layer, and the via and metal above it, through
            # which the router reaches the pin
            box = (rect.xMin() - margin, rect.yMin() - margin, rect.xMax() + margin, rect.yMax() + margin)
            above = layer
            for _ in range(3):
                if above is None:
                    break
                pin_boxes.setdefault(above.getName(), []).append(box)
                above = above.getUpperLayer()
region = [min(box[0] for boxes in pin_boxes.values() for box in boxes),
          min(box[1] for boxes in pin_boxes.values() for box in boxes),
          max(box[2] for boxes in pin_boxes.values() for box in boxes),
          max(box[3] for boxes in pin_boxes.values() for box in boxes)]


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def crosses_pins(shapes):
    for kind, item, *rest in shapes:
        if kind == "via":
            boxes = [(box.getTechLayer().getName(), (box.xMin() + rest[0], box.yMin() + rest[1],
                                                      box.xMax() + rest[0], box.yMax() + rest[1]))
                     for box in item.getBoxes() if box.getTechLayer() is not None]
        else:
            boxes = [(item.getName(), tuple(rest))]
        for layer, box in boxes:
            if any(overlaps(box, pin) for pin in pin_boxes.get(layer, [])):
                return True
    return False


# Hold every other signal net
# A net that an earlier round found in a violation with a touched net is
# released from the start. A net with a shape above the release range is
# never released, since its reroute would change a layer that the ECO
# keeps. The new wires stay one layer below that range: with no bridge
# above the top routing layer, every piece of a rerouted wire joins its
# driver's diffusion by the time that layer is etched.
route_layers = set()
layer = tech.getDB().getTech().findLayer(release_low)
while layer is not None:
    route_layers.add(layer.getName())
    if layer.getName() == release_high:
        break
    layer = layer.getUpperLayer()


def within_range(shapes):
    for kind, item, *rest in shapes:
        names = [box.getTechLayer().getName() for box in item.getBoxes() if box.getTechLayer() is not None] \
            if kind == "via" else [item.getName()]
        if any(name not in route_layers for name in names):
            return False
    return True


release_file = f"{build_dir}/eco_release.txt"
earlier = set()
if os.path.exists(release_file):
    earlier = set(open(release_file).read().split())
held = {}
before = {}
released = set()
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in touched:
        continue
    wire = net.getWire()
    if wire is None:
        continue
    shapes = wire_shapes(wire)
    rects = [rest for kind, item, *rest in shapes if kind == "rect"] or [[rest[0], rest[1]] * 2 for kind, item, *rest in shapes]
    box = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    if within_range(shapes) and (net.getName() in earlier or (overlaps(
            (box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin), region) and crosses_pins(shapes))):
        released.add(net.getName())
        continue
    before[net.getName()] = signature(shapes)
    swire = odb.dbSWire.create(net, "ROUTED")
    for kind, item, *rest in shapes:
        if kind == "via":
            odb.dbSBox.create(swire, item, rest[0], rest[1], "NONE")
        else:
            odb.dbSBox.create(swire, item, *rest, "NONE")
    net.setSpecial()
    held[net.getName()] = net
print(f"eco_route: {len(held)} nets held as special wires, {len(released)} released beside the touched pins")


def release(net):
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
    del held[net.getName()]
    del before[net.getName()]
    released.add(net.getName())


# Take the old global routes off every net, since the router reads the
# guides of held nets too
for net in block.getNets():
    net.clearGuides()

# Route the touched and released nets
# A held net in a violation with them is released for the next round,
# which starts again from the DEF: a second global route in the same
# session left guides unconnected (DRT-0218), and the router empties the
# regular wires of the held nets in the scratch session.
tcl(f"set_thread_count {threads}")
tcl(f"set_routing_layers -signal {low_layer}-{high_layer} -clock {low_layer}-{high_layer}")
drc_report = f"{report_dir}/eco_route_drc.rpt"
for name in sorted(touched | released):
    net = block.findNet(name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
tcl("global_route")

# Lift parts of long new wires to the layer above
# A diode would be a new cell, so the antenna repair inserts jumpers only,
# which leave less lower metal on a gate while the layers are etched.
tcl(f"repair_antennas -jumper_only -iterations {config['eco_antenna_iterations']} "
    f"-ratio_margin {config['eco_antenna_margin']}")
tcl(f"detailed_route -output_drc {drc_report} -droute_end_iter {config['eco_route_iterations']} -verbose 1")
offenders = set()
markers = 0
with open(drc_report) as handle:
    for line in handle:
        if "violation type:" in line:
            markers += 1
        if line.strip().startswith("srcs:"):
            names = re.findall(r"net:(\S+)", line)
            if any(name in touched or name in released for name in names):
                offenders.update(name for name in names if name in held)
round_index = len(open(f"{build_dir}/eco_rounds.txt").read().split()) if os.path.exists(
    f"{build_dir}/eco_rounds.txt") else 0
with open(f"{build_dir}/eco_rounds.txt", "a") as handle:
    handle.write(f"{round_index + 1}:{markers}:{len(offenders)}\n")
print(f"eco_route: round {round_index + 1}: {markers} violations, {len(offenders)} held nets in them")
if markers and offenders and round_index + 1 < int(config["eco_route_rounds"]):
    with open(release_file, "w") as handle:
        handle.write("\n".join(sorted(earlier | released | offenders)) + "\n")
    print(f"eco_route: {len(offenders)} more nets released for round {round_index + 2}")
    sys.exit(3)
antennas = int(tcl(f"check_antennas -report_violating_nets -report_file {report_dir}/eco_route_antennas.txt") or 0)

# Give the held nets back their own wires
for net in held.values():
    for swire in list(net.getSWires()):
        odb.dbSWire.destroy(swire)
    net.clearSpecial()
rerouted = sorted(touched | released)
unrouted = [name for name in rerouted if block.findNet(name).getWire() is None
            and len(block.findNet(name).getITerms()) + len(block.findNet(name).getBTerms()) > 1]

# Layers of the new wires
layers = set()
for name in rerouted:
    wire = block.findNet(name).getWire()
    if wire is None:
        continue
    for kind, item, *rest in wire_shapes(wire):
        if kind == "via":
            for box in item.getBoxes():
                if box.getTechLayer() is not None:
                    layers.add(box.getTechLayer().getName())
        else:
            layers.add(item.getName())

lines = [f"Routing of the ECO's touched nets in {config['design']}", "",
         f"{'touched nets':34s} {len(touched):8d}",
         f"{'released neighbours':34s} {len(released):8d}",
         f"{'nets rerouted':34s} {len(rerouted):8d}",
         f"{'held nets':34s} {len(held):8d}",
         f"{'rerouted nets left unrouted':34s} {len(unrouted):8d}",
         f"{'routing rounds':34s} {round_index + 1:8d}",
         f"{'router violations':34s} {markers:8d}",
         f"{'antenna violations':34s} {antennas:8d}",
         f"{'layers of the new wires':34s} {' '.join(sorted(layers))}", ""]
for name in rerouted:
    wire = block.findNet(name).getWire()
    length = wire.getLength() / dbu if wire is not None else 0.0
    kind = "touched" if name in touched else "released"
    lines.append(f"  {name:44s} {kind:9s} {length:9.1f} um")
with open(f"{report_dir}/eco_route.txt", "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if unrouted or markers or antennas:
    sys.exit(f"eco_route: {len(unrouted)} rerouted nets unrouted, {markers} router violations, "
             f"{antennas} antenna violations")

# Copy the new wires into the rewired database
# Its other wires are the base's, never removed. Each wire is replayed from
# the scratch session's decoder into an encoder on the rewired net.
target = odb.dbDatabase.create()
odb.read_db(target, f"{build_dir}/rewired.odb")
target_block = target.getChip().getBlock()
target_tech = target.getTech()


def target_via(via):
    found = target_block.findVia(via.getName())
    if found is not None:
        return found
    copy = odb.dbVia.create(target_block, via.getName())
    for box in via.getBoxes():
        odb.dbBox.create(copy, target_tech.findLayer(box.getTechLayer().getName()),
                         box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return copy


def replay(source_net, net):
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    source = source_net.getWire()
    if source is None:
        return
    wire = odb.dbWire.create(net)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    ids = {}
    points = {}
    current = (0, 0)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        junction = decoder.getJunctionId()
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(ids[decoder.getJunctionValue()], decoder.getWireType())
            current = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(ids[decoder.getJunctionValue()],
                                 target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            current = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(ids[decoder.getJunctionValue()],
                                       target_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
            current = points[decoder.getJunctionValue()]
        elif opcode == odb.dbWireDecoder.POINT:
            current = tuple(decoder.getPoint())
            ids[junction] = encoder.addPoint(*current)
            points[junction] = current
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            current = (x, y)
            ids[junction] = encoder.addPoint(x, y, ext)
            points[junction] = current
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            ids[junction] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
            points[junction] = current
        elif opcode == odb.dbWireDecoder.VIA:
            ids[junction] = encoder.addVia(target_via(decoder.getVia()))
            points[junction] = current
        elif opcode == odb.dbWireDecoder.RECT:
            # The offsets are the wire's data, as in wire_patches
            ids[junction] = encoder.addRect(*(source.getData(junction + offset) for offset in range(4)))
            points[junction] = current
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            inst = target_block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"eco_route: net {source_net.getName()} has a non-default rule, which the copy does not carry")
        else:
            sys.exit(f"eco_route: unknown wire opcode {opcode} on {source_net.getName()}")
    encoder.end()


for name in rerouted:
    net = target_block.findNet(name)
    if net is None:
        sys.exit(f"eco_route: the rewired database has no net {name}")
    replay(block.findNet(name), net)
    copied = wire_shapes(net.getWire()) if net.getWire() is not None else []
    routed = wire_shapes(block.findNet(name).getWire()) if block.findNet(name).getWire() is not None else []
    if signature(copied) != signature(routed):
        sys.exit(f"eco_route: the copy of {name} differs from its route")
# Every other net keeps the base's wires exactly
base = odb.dbDatabase.create()
odb.read_db(base, config["eco_start"])
base_block = base.getChip().getBlock()
kept = 0
for net in base_block.getNets():
    if net.getName() in rerouted or net.isSpecial():
        continue
    other = target_block.findNet(net.getName())
    mine = signature(wire_shapes(net.getWire())) if net.getWire() is not None else ""
    theirs = signature(wire_shapes(other.getWire())) if other is not None and other.getWire() is not None else ""
    if mine != theirs:
        sys.exit(f"eco_route: net {net.getName()} differs from the base")
    kept += 1
print(f"eco_route: {kept} other nets keep the base's wires")
with open(f"{report_dir}/eco_route.txt", "a") as handle:
    handle.write(f"\n{kept} other signal nets keep the base's wires exactly (compared shape by shape)\n")
odb.write_db(target, f"{build_dir}/final.odb")
print(f"eco_route: copied {len(rerouted)} nets into {build_dir}/final.odb")
