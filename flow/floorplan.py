# Macro, block and pin placement

import fnmatch
import re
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
design.readDb(f"{build_dir}/outline.odb")
block = design.getBlock()
db_tech = block.getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
site_width = round(config.number("tech(site_width)") * dbu)
row_height = round(config.number("tech(row_height)") * dbu)
track_y = row_height // 9
grid = db_tech.getManufacturingGrid()
report = [f"Floorplan of {config['design']}", ""]
print(f"floorplan: {config['design']} in {die.dx() / dbu:.2f} x {die.dy() / dbu:.2f} um")


def um(value):
    return round(float(value) * dbu)


def snap(value, grid):
    return (value // grid) * grid


def snap_up(value, grid):
    return -(-value // grid) * grid


def place(inst, x, y, orient):
    """Place a macro or block with its lower left corner at x, y and fix it."""
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus("FIRM")
    box = inst.getBBox()
    report.append(f"{inst.getName():36s} {inst.getMaster().getName():34s} {orient:5s} "
                  f"({box.xMin() / dbu:9.2f}, {box.yMin() / dbu:9.2f}) to "
                  f"({box.xMax() / dbu:9.2f}, {box.yMax() / dbu:9.2f})")


def instances_of(master_name):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() == master_name]
    return sorted(found, key=lambda inst: inst.getName())


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


# Place the ping macros of a partition
# Four macros form a 2 by 2 block at the north edge. The upper pair faces its
# pins south and the lower pair is mirrored to face north, so both pairs
# open onto the channel between them.
if config["level"] == "rmf_part":
    pings = instances_of(config["ping_master"])
    if len(pings) != 4:
        sys.exit(f"floorplan: expected 4 {config['ping_master']}, found {len(pings)}")
    width = pings[0].getMaster().getWidth()
    height = pings[0].getMaster().getHeight()
    east = snap(core.xMax() - um(config["ping_east_space"]), site_width)
    column_east = snap(east - width, site_width)
    column_west = snap(column_east - um(config["ping_column_gap"]) - width, site_width)
    upper = core.yMin() + snap(core.yMax() - height - core.yMin(), row_height)
    lower = upper - um(config["ping_channel"]) - height
    slots = [(column_west, upper, "R0"), (column_east, upper, "R0"),
             (column_west, lower, "MX"), (column_east, lower, "MX")]
    report.append("Ping macros")
    for inst, (x, y, orient) in zip(pings, slots):
        place(inst, x, y, orient)
    report.append(f"channel between the pairs: {(upper - lower - height) / dbu:.2f} um")
    report.append("")

# Place the partitions and accumulator macros of the top
# The partitions sit in two rows around the band, the east column mirrored
# so that every pin group faces the centre channel and the band. The two
# accumulator macros hang from the band's north side, west and east of a
# macro-free centre.
if config["level"] == "rmf_top":
    blocks = []
    for name in config.list("blocks"):
        blocks += instances_of(name)
    orients = config.list("partition_orients")
    blocks.sort(key=lambda inst: natural_key(inst.getName()))
    if len(blocks) != len(orients):
        sys.exit(f"floorplan: expected {len(orients)} partitions, found {len(blocks)}")
    width = blocks[0].getMaster().getWidth()
    height = blocks[0].getMaster().getHeight()
    channel = snap(um(config["partition_channel"]), site_width)
    band = um(config["band_height"])
    west = snap((die.xMin() + die.xMax() - 2 * width - channel) // 2, site_width)
    east = west + width + channel
    band_low = snap((die.yMin() + die.yMax() - band) // 2, track_y)
    band_high = band_low + band
    slots = [(west, band_high), (east, band_high), (west, band_low - height), (east, band_low - height)]
    report.append("Partitions")
    for inst, orient, (x, y) in zip(blocks, orients, slots):
        place(inst, x, y, orient)
    for inst in blocks:
        box = inst.getBBox()
        if not (core.xMin() <= box.xMin() and box.xMax() <= core.xMax()
                and core.yMin() <= box.yMin() and box.yMax() <= core.yMax()):
            sys.exit(f"floorplan: {inst.getName()} does not fit in the core")
    report.append(f"channel {channel / dbu:.2f} um, band {band_low / dbu:.2f} to {band_high / dbu:.2f} um")

    # Keep global placement out of the channels
    # The north channel carries the clock trunk, the resets and the test
    # pins to the band on Metal2 and Metal4, and logic placed there takes its
    # tracks. The blockage is soft, so that legalization and repair can still
    # put the buffers of those nets into it.
    for low, high in ((band_high, core.yMax()), (core.yMin(), band_low)):
        blockage = odb.dbBlockage.create(block, west + width, low, east, high)
        blockage.setSoft()
        report.append(f"soft placement blockage ({(west + width) / dbu:.2f}, {low / dbu:.2f}) to "
                      f"({east / dbu:.2f}, {high / dbu:.2f})")

    # Keep global placement out of the strips between the partition rows
    # and the core edges
    # Global placement would pull the logic of the north pins into them,
    # far from the band. The blockages are soft, so that the port buffers
    # of the pins over the north partitions can stand in the strip's rows
    # beside their pins, and repair can buffer the nets along it.
    for low, high in ((band_high + height, core.yMax()), (core.yMin(), band_low - height)):
        if high > low:
            blockage = odb.dbBlockage.create(block, core.xMin(), low, core.xMax(), high)
            blockage.setSoft()
            report.append(f"soft placement blockage ({core.xMin() / dbu:.2f}, {low / dbu:.2f}) to "
                          f"({core.xMax() / dbu:.2f}, {high / dbu:.2f})")
    report.append("")

    accums = instances_of(config["accum_master"])
    if len(accums) != 2:
        sys.exit(f"floorplan: expected 2 {config['accum_master']}, found {len(accums)}")
    centre = west + width + channel // 2
    half = um(config["accum_centre_width"]) // 2
    macro_width = accums[0].getMaster().getWidth()
    macro_height = accums[0].getMaster().getHeight()
    top = band_high - um(config["accum_band_gap"]) - macro_height
    top = snap(top, grid)
    report.append("Accumulator macros")
    place(accums[0], snap(centre - half - macro_width, site_width), top, "R0")
    place(accums[1], snap_up(centre + half, site_width), top, "R0")
    report.append("")

# Find the free tracks of a layer over the blocks
# A group on a layer of its own, such as TopMetal1 over the partitions,
# takes only tracks that run over a block clear of the block's own shapes
# on that layer, so that no pin stands on a strap of the block.
def edge_blocks(edge):
    found = [inst for inst in block.getInsts() if inst.getMaster().getName() in config.list("blocks")]
    side = {"north": lambda box: box.yMax(), "south": lambda box: -box.yMin(),
            "east": lambda box: box.xMax(), "west": lambda box: -box.xMin()}[edge]
    nearest = max(side(inst.getBBox()) for inst in found)
    return [inst for inst in found if side(inst.getBBox()) == nearest]


def block_shapes(layer, edge):
    shapes = []
    for inst in edge_blocks(edge):
        transform = inst.getTransform()
        boxes = list(inst.getMaster().getObstructions())
        for mterm in inst.getMaster().getMTerms():
            for mpin in mterm.getMPins():
                boxes += list(mpin.getGeometry())
        for box in boxes:
            if box.getTechLayer() is None or box.getTechLayer().getName() != layer.getName():
                continue
            corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
            for corner in corners:
                transform.apply(corner)
            xs = sorted(corner.x() for corner in corners)
            ys = sorted(corner.y() for corner in corners)
            shapes.append(odb.Rect(xs[0], ys[0], xs[1], ys[1]))
    return shapes


def free_tracks(layer, edge):
    grid = block.findTrackGrid(layer)
    positions = grid.getGridX() if edge in ("north", "south") else grid.getGridY()
    clearance = layer.getPitch()
    spans = []
    for inst in edge_blocks(edge):
        box = inst.getBBox()
        if edge in ("north", "south"):
            spans.append((box.xMin() + clearance, box.xMax() - clearance))
        else:
            spans.append((box.yMin() + clearance, box.yMax() - clearance))
    shapes = block_shapes(layer, edge)
    free = []
    for position in positions:
        if not any(low <= position <= high for low, high in spans):
            continue
        if edge in ("north", "south"):
            blocked = any(rect.xMin() - clearance < position < rect.xMax() + clearance for rect in shapes)
        else:
            blocked = any(rect.yMin() - clearance < position < rect.yMax() + clearance for rect in shapes)
        if not blocked:
            free.append(position)
    return free


# Place the pins
# Pins of a group fill its window from the anchor end in pattern order,
# alternating between the pin layers, one track apart, so that each layer
# carries a pin every pin_pitch tracks. A group that names its own layer
# takes the free tracks of that layer nearest the window's centre.
pin_depth = um(0.8)
terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
placed = set()
report.append("Pins")
for entry in config.list("pin_groups"):
    fields = flowconfig.split(entry)
    edge, anchor, window, patterns = fields[:4]
    horizontal_edge = edge in ("north", "south")
    if len(fields) > 4:
        layer_names = flowconfig.split(fields[4])
    elif horizontal_edge:
        layer_names = config.list("pin_layers")
    else:
        layer_names = config.list("pin_layers_side")
    layers = [db_tech.findLayer(name) for name in layer_names]
    pitch = site_width if horizontal_edge else track_y
    step = pitch * int(config["pin_pitch"]) // len(layers)
    group = []
    for pattern in flowconfig.split(patterns):
        matched = [term for term in terms if term.getName() not in placed
                   and fnmatch.fnmatchcase(term.getName().replace("\\", ""), pattern)]
        matched.sort(key=lambda term: natural_key(term.getName()))
        for term in matched:
            placed.add(term.getName())
        group += matched
    if not group:
        continue
    low, high = (die.xMin(), die.xMax()) if horizontal_edge else (die.yMin(), die.yMax())
    if len(fields) > 4:
        middle = (low + high) // 2
        tracks = [position for position in free_tracks(layers[0], edge)
                  if abs(position - middle) <= um(window) // 2]
        if len(tracks) < len(group):
            sys.exit(f"floorplan: {len(group)} pins on {layer_names[0]} of the {edge} edge, "
                     f"but only {len(tracks)} free tracks in the window of {window} um")
        tracks.sort(key=lambda position: abs(position - middle))
        positions = sorted(tracks[:len(group)])
        layer_of = [layers[0]] * len(group)
    else:
        span = (len(group) - 1) * step
        clearance = um(config["core_margin"])
        if anchor in ("east", "north"):
            start = snap(high - clearance, pitch)
            direction = -1
        elif anchor in ("west", "south"):
            start = snap(low + clearance, pitch) + pitch
            direction = 1
        else:
            start = snap((low + high - span) // 2, pitch)
            direction = 1
        if span > um(window):
            sys.exit(f"floorplan: {len(group)} pins on the {edge} edge need {span / dbu:.1f} um, "
                     f"more than the window of {window} um")
        positions = [start + direction * index * step for index in range(len(group))]
        layer_of = [layers[index % len(layers)] for index in range(len(group))]
    for term, along, layer in zip(group, positions, layer_of):
        half_width = layer.getWidth() // 2
        depth = max(pin_depth, layer.getWidth())
        if edge == "south":
            box = (along - half_width, die.yMin(), along + half_width, die.yMin() + depth)
        elif edge == "north":
            box = (along - half_width, die.yMax() - depth, along + half_width, die.yMax())
        elif edge == "west":
            box = (die.xMin(), along - half_width, die.xMin() + depth, along + half_width)
        else:
            box = (die.xMax() - depth, along - half_width, die.xMax(), along + half_width)
        for old in term.getBPins():
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin.create(term)
        odb.dbBox.create(pin, layer, *box)
        pin.setPlacementStatus("FIRM")
    report.append(f"{edge:6s} {len(group):4d} pins from {min(positions) / dbu:9.2f} to {max(positions) / dbu:9.2f} um "
                  f"on {' '.join(layer_names)}")
missing = [term.getName() for term in terms if term.getName() not in placed]
if missing:
    sys.exit(f"floorplan: {len(missing)} pins in no group, first {missing[0]}")

# Save the floorplan
design.writeDb(f"{build_dir}/floorplan.odb")
with open(f"{report_dir}/floorplan.txt", "w") as handle:
    handle.write("\n".join(report) + "\n")
print("\n".join(report))
print(f"floorplan: wrote {build_dir}/floorplan.odb")
