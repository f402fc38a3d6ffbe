# Spare cell groups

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
design.readDb(f"{build_dir}/place_global.odb")
block = design.getBlock()
db = block.getDb()
units = block.getDbUnitsPerMicron()
core = block.getCoreArea()

pitch_x, pitch_y = (float(value) * units for value in config.list("spare_pitch"))
reach = config.number("spare_reach") * units
group_rows = int(config["spare_rows"])
tie_fanout = int(config["spare_tie_fanout"])
clock_net = block.findNet(config["spare_clock"])
tie_lo_master = db.findMaster(flowconfig.split(config["tech(tie_lo)"])[0])
tie_lo_port = flowconfig.split(config["tech(tie_lo)"])[1]
tie_hi_master = db.findMaster(flowconfig.split(config["tech(tie_hi)"])[0])
tie_hi_port = flowconfig.split(config["tech(tie_hi)"])[1]
if clock_net is None:
    sys.exit(f"spares: no net {config['spare_clock']}")

# Read the mix: master and the short name that the cells take
mix = []
for entry in config.list("spare_cells"):
    name, label = flowconfig.split(entry)
    master = db.findMaster(name)
    if master is None:
        sys.exit(f"spares: no master {name}")
    mix.append((label, master))


def signal_terms(master, io_type):
    return [term.getName() for term in master.getMTerms()
            if term.getSigType() == "SIGNAL" and term.getIoType() == io_type]


def is_flop(master):
    return any(term.getName() == "CLK" for term in master.getMTerms())


# Share the cells of a group out over its rows, widest first
def group_layout(mix):
    rows = [[] for _ in range(group_rows)]
    widths = [0] * group_rows
    cells = list(mix)
    low_inputs = sum(len(signal_terms(master, "INPUT")) for _, master in mix if not is_flop(master))
    low_inputs += sum(1 for _, master in mix if is_flop(master))
    high_inputs = sum(1 for _, master in mix if is_flop(master))
    # The high tie also holds gate inputs, up to the fanout limit
    shared = tie_fanout - high_inputs
    ties_lo = math.ceil(max(0, low_inputs - shared) / tie_fanout)
    cells += [(f"tielo{index}", tie_lo_master) for index in range(ties_lo)]
    cells.append(("tiehi", tie_hi_master))
    for label, master in sorted(cells, key=lambda cell: -cell[1].getWidth()):
        row = widths.index(min(widths))
        rows[row].append((label, master))
        widths[row] += master.getWidth()
    return rows, max(widths)


layout, group_width = group_layout(mix)
group_cells = sum(len(row) for row in layout)
# A group that covers a strip or channel holds the gates and ties alone.
# No register stands there, and its flop would need a clock branch of its
# own: 37 such flops, clocked by the tree builder, read up to 0.721 ns of
# clock slew and broke hold and the skew through the hierarchy.
cover_layout, cover_width = group_layout([(label, master) for label, master in mix if not is_flop(master)])
cover_cells = sum(len(row) for row in cover_layout)

# Free rows: row boxes minus blocks, macros and hard blockages
row_boxes = []
site_width = None
for row in block.getRows():
    box = row.getBBox()
    row_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), row.getOrient()))
    site_width = row.getSite().getWidth()
row_boxes.sort(key=lambda box: (box[1], box[0]))
row_height = row_boxes[0][3] - row_boxes[0][1]
obstacles = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        halo = 2 * units
        obstacles.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    elif inst.getPlacementStatus() == "FIRM":
        # The diodes and tie cells placed before global placement beside
        # the SRAM and block inputs stay where they are (flow/antenna.tcl)
        box = inst.getBBox()
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        obstacles.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


rows_by_y = {}
for box in row_boxes:
    rows_by_y.setdefault(box[1], []).append(box)


def row_at(x0, y0, x1):
    """Row box that holds the span x0..x1 at height y0."""
    for box in rows_by_y.get(y0, []):
        if box[0] <= x0 and x1 <= box[2]:
            return box
    return None


def free_footprint(x0, row_index):
    """Rows of a footprint whose left edge is x0, or None where it does not fit."""
    if row_index + group_rows > len(row_ys):
        return None
    picked = []
    for offset in range(group_rows):
        y0 = row_ys[row_index + offset]
        if offset and y0 - row_ys[row_index + offset - 1] != row_height:
            return None
        box = row_at(x0, y0, x0 + group_width)
        if box is None:
            return None
        picked.append(box)
    area = (x0, row_ys[row_index], x0 + group_width, row_ys[row_index] + group_rows * row_height)
    if any(overlaps(area, other) for other in obstacles):
        return None
    return picked


row_ys = sorted({box[1] for box in row_boxes})


def row_start(x, y0):
    """Left edge of the row box at height y0 that holds x."""
    for box in rows_by_y.get(y0, []):
        if box[0] <= x < box[2]:
            return box[0]
    return None


def place_near(x, y, limit):
    """Footprint nearest to a node, within limit of it."""
    best = None
    for row_index, y0 in enumerate(row_ys):
        centre_y = y0 + group_rows * row_height / 2
        if abs(centre_y - y) > limit:
            continue
        step = 0
        while step * site_width <= limit:
            for sign in ((1,) if step == 0 else (1, -1)):
                centre_x = x + sign * step * site_width
                distance = math.hypot(centre_x - x, centre_y - y)
                if distance > limit or (best is not None and distance >= best[0]):
                    continue
                x0 = int(centre_x - group_width / 2)
                # Snap to the sites of the row under the footprint, since
                # the rows of the channels start off the core's site grid
                start = row_start(x0, y0)
                if start is None:
                    continue
                origin = start + ((x0 - start) // site_width) * site_width
                picked = free_footprint(origin, row_index)
                if picked:
                    best = (distance, origin, row_index, picked)
            if best is not None and step * site_width > best[0]:
                break
            step += 1
    return best


# Points that a group must serve: cells, ports and the signal pins of
# blocks and macros, as global placement left them
# A block's pins count because repair buffers the nets that reach them
# beside them, in channels where global placement put no cell.
points = []
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        box = inst.getBBox()
        points.append(((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2))
        continue
    for iterm in inst.getITerms():
        if iterm.getNet() is None or iterm.getSigType() != "SIGNAL":
            continue
        found, x, y = iterm.getAvgXY()
        if found:
            points.append((x, y))
for term in block.getBTerms():
    found, x, y = term.getFirstPinLocation()
    if found:
        points.append((x, y))


# Points along the nets that repair will buffer
# A net whose load lies beyond the reach of its driver gets repeaters along
# the way, in channels and strips where global placement put no cell, so
# the line from driver to load counts too, in steps of a tenth of the reach.
def term_point(iterm):
    inst = iterm.getInst()
    if inst.getMaster().isBlock():
        found, x, y = iterm.getAvgXY()
        return (x, y) if found else None
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


line_points = 0
for net in block.getNets():
    if net.getSigType() != "SIGNAL":
        continue
    driver = None
    loads = []
    for iterm in net.getITerms():
        point = term_point(iterm)
        if point is None:
            continue
        if iterm.isOutputSignal():
            driver = point
        else:
            loads.append(point)
    for term in net.getBTerms():
        found, x, y = term.getFirstPinLocation()
        if not found:
            continue
        if term.getIoType() == "INPUT":
            driver = (x, y)
        else:
            loads.append((x, y))
    if driver is None:
        continue
    for load in loads:
        length = math.hypot(load[0] - driver[0], load[1] - driver[1])
        if length <= reach:
            continue
        steps = math.ceil(length / (reach / 10))
        for step in range(1, steps):
            points.append((driver[0] + (load[0] - driver[0]) * step / steps,
                           driver[1] + (load[1] - driver[1]) * step / steps))
            line_points += 1


# Nodes of the grid, centred on the core
def axis(low, high, pitch):
    count = max(1, math.ceil((high - low) / pitch))
    start = low + ((high - low) - (count - 1) * pitch) / 2
    return [start + index * pitch for index in range(count)]


nodes = [(x, y) for y in axis(core.yMin(), core.yMax(), pitch_y) for x in axis(core.xMin(), core.xMax(), pitch_x)]
print(f"spares: {len(points)} points to serve, {line_points} of them along nets longer than the reach")
print(f"spares: {len(nodes)} grid nodes at {pitch_x / units:.0f} x {pitch_y / units:.0f} um, "
      f"groups of {group_cells} cells, {group_width / units:.2f} um wide on {group_rows} rows, "
      f"{cover_cells} without the flop where they cover the rows")

# Place a group in one footprint
groups = []


def add_group(node_x, node_y, found, rows):
    distance, origin, row_index, picked = found
    number = len(groups)
    prefix = f"spare_{number:02d}"
    cells = []
    for offset, row in enumerate(rows):
        x = origin
        y = row_ys[row_index + offset]
        orient = picked[offset][4]
        for label, master in row:
            inst = odb.dbInst.create(block, master, f"{prefix}_{label}")
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("FIRM")
            cells.append(inst)
            x += master.getWidth()
    area = (origin, row_ys[row_index], origin + group_width, row_ys[row_index] + group_rows * row_height)
    obstacles.append(area)

    # Tie the inputs: the flop's reset and some gate inputs high, the rest low
    ties_lo = [inst for inst in cells if inst.getMaster() == tie_lo_master]
    tie_hi = next(inst for inst in cells if inst.getMaster() == tie_hi_master)
    high_net = odb.dbNet.create(block, f"{prefix}_high")
    tie_hi.findITerm(tie_hi_port).connect(high_net)
    low_nets = []
    for index, tie in enumerate(ties_lo):
        net = odb.dbNet.create(block, f"{prefix}_low{index}")
        tie.findITerm(tie_lo_port).connect(net)
        low_nets.append(net)
    loads = {high_net.getName(): 0}
    loads.update({net.getName(): 0 for net in low_nets})

    def tie(term, net):
        term.connect(net)
        loads[net.getName()] += 1

    for inst in cells:
        master = inst.getMaster()
        if master in (tie_lo_master, tie_hi_master):
            continue
        if is_flop(master):
            inst.findITerm("CLK").connect(clock_net)
            tie(inst.findITerm("RESET_B"), high_net)
            tie(inst.findITerm("D"), low_nets[0])
            continue
        for name in signal_terms(master, "INPUT"):
            if loads[high_net.getName()] < tie_fanout:
                tie(inst.findITerm(name), high_net)
                continue
            net = next(net for net in low_nets if loads[net.getName()] < tie_fanout)
            tie(inst.findITerm(name), net)

    # Keep repair and legalization off the group, once its supplies are joined
    # The flop stays free for the tree builder.
    block.globalConnect(False, False)
    for inst in cells:
        if not is_flop(inst.getMaster()):
            inst.setDoNotTouch(True)
    for net in [high_net] + low_nets:
        net.setDoNotTouch(True)

    centre = ((area[0] + area[2]) / 2, (area[1] + area[3]) / 2)
    groups.append({"name": prefix, "node_um": [round(node_x / units, 2), round(node_y / units, 2)],
                   "centre_um": [round(centre[0] / units, 2), round(centre[1] / units, 2)],
                   "offset_um": round(distance / units, 2),
                   "cells": [{"name": inst.getName(), "master": inst.getMaster().getName(),
                              "location": list(inst.getLocation()), "orient": inst.getOrient()}
                             for inst in cells]})
    return area


# Place a group at each node that serves a cell
skipped_empty = 0
skipped_full = 0
snap = min(pitch_x, pitch_y) / 2
for node_x, node_y in nodes:
    served = any(math.hypot(px - node_x, py - node_y) <= reach for px, py in points)
    if not served:
        skipped_empty += 1
        continue
    found = place_near(node_x, node_y, snap)
    if found is None:
        skipped_full += 1
        print(f"spares: no room within {snap / units:.0f} um of node ({node_x / units:.0f}, {node_y / units:.0f})")
        continue
    add_group(node_x, node_y, found, layout)
grid_groups = len(groups)


# Cover the free rows
# Repair, the tree and the antenna diodes later put cells anywhere in the
# free rows, also where global placement left none and no node was served,
# and a group moved off its node leaves gaps. So the free rows are sampled
# every cover step, at each row's middle, and a sample farther than the
# reach less half a step from every group's footprint is open, since a
# cell's centre lies on a row's middle within half a step of a sample.
def box_distance(x, y, box):
    return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))


cover_step = config.number("spare_cover_step") * units
cover_reach = reach - cover_step / 2
# Blocks, macros and hard blockages, without the groups' halo
fixed = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        fixed.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
for blockage in block.getBlockages():
    if not blockage.isSoft():
        box = blockage.getBBox()
        fixed.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
samples = []
for box in row_boxes:
    spans = [(box[0], box[2])]
    for other in fixed:
        if other[1] < box[3] and box[1] < other[3]:
            cut = []
            for low, high in spans:
                if other[2] <= low or high <= other[0]:
                    cut.append((low, high))
                    continue
                if low < other[0]:
                    cut.append((low, other[0]))
                if other[2] < high:
                    cut.append((other[2], high))
            spans = cut
    centre_y = (box[1] + box[3]) / 2
    for low, high in spans:
        count = max(1, math.ceil((high - low) / cover_step))
        for index in range(count + 1):
            samples.append((min(low + index * cover_step, high), centre_y))
placed_boxes = obstacles[len(obstacles) - len(groups):]
open_samples = [point for point in samples
                if all(box_distance(point[0], point[1], box) > cover_reach for box in placed_boxes)]
print(f"spares: {len(samples)} samples of the free rows every {cover_step / units:.0f} um, "
      f"{len(open_samples)} beyond {cover_reach / units:.0f} um of the grid's groups")
lattice = 3 * cover_step
candidates = {}


def candidate(key):
    """Footprint nearest to a lattice point, free of the groups placed since."""
    found = candidates.get(key, False)
    if found:
        distance, origin, row_index, picked = found
        area = (origin, row_ys[row_index], origin + group_width, row_ys[row_index] + group_rows * row_height)
        if not any(overlaps(area, box) for box in placed_boxes):
            return found, area
    elif found is None:
        return None, None
    found = place_near(key[0] * lattice, key[1] * lattice, lattice)
    candidates[key] = found
    if found is None:
        return None, None
    distance, origin, row_index, picked = found
    return found, (origin, row_ys[row_index], origin + group_width, row_ys[row_index] + group_rows * row_height)


# The lowest open sample, leftmost first, takes the footprint that closes
# most open samples among those that serve it, so that a strip is covered
# from one end with groups as far apart as the reach allows
while open_samples:
    x, y = min(open_samples, key=lambda point: (point[1], point[0]))
    span = int(cover_reach // lattice) + 1
    nearby = [point for point in open_samples
              if abs(point[0] - x) <= 2 * cover_reach + group_width and abs(point[1] - y) <= 2 * cover_reach + group_width]
    best = None
    for kx in range(int(x // lattice) - span, int(x // lattice) + span + 2):
        for ky in range(int(y // lattice) - span, int(y // lattice) + span + 2):
            if math.hypot(kx * lattice - x, ky * lattice - y) > cover_reach + lattice:
                continue
            found, area = candidate((kx, ky))
            if found is None or box_distance(x, y, area) > cover_reach:
                continue
            closed = sum(1 for point in nearby if box_distance(point[0], point[1], area) <= cover_reach)
            if best is None or closed > best[0]:
                best = (closed, (kx * lattice, ky * lattice), found)
    if best is None:
        sys.exit(f"spares: no footprint within {cover_reach / units:.0f} um of the free row site "
                 f"({x / units:.1f}, {y / units:.1f}), {len(open_samples)} samples open")
    closed, (node_x, node_y), found = best
    area = add_group(node_x, node_y, found, cover_layout)
    placed_boxes.append(area)
    open_samples = [point for point in open_samples if box_distance(point[0], point[1], area) > cover_reach]
    print(f"spares: {groups[-1]['name']} at ({groups[-1]['centre_um'][0]:.1f}, {groups[-1]['centre_um'][1]:.1f}) "
          f"closes {closed} samples, {len(open_samples)} open")
cover_groups = len(groups) - grid_groups

# Report
spare_count = sum(len(group["cells"]) for group in groups)
cell_count = sum(1 for inst in block.getInsts() if not inst.getMaster().isBlock()) - spare_count
spare_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getName().startswith("spare_")) / units / units
share = 100.0 * spare_count / cell_count
print(f"spares: {len(groups)} groups ({grid_groups} on the grid, {cover_groups} to cover the rows), "
      f"{spare_count} cells ({share:.2f}% of {cell_count}), {spare_area:.1f} um2; "
      f"{skipped_empty} nodes serve no cell, {skipped_full} have no room")
with open(f"{build_dir}/spares.json", "w") as handle:
    json.dump({"pitch_um": config.list("spare_pitch"), "reach_um": config.number("spare_reach"),
               "groups": groups}, handle, indent=1)
with open(f"{report_dir}/spares.txt", "w") as handle:
    handle.write(f"Spare cells of {config['design']}\n\n")
    handle.write(f"grid pitch {pitch_x / units:.0f} x {pitch_y / units:.0f} um, {len(nodes)} nodes, "
                 f"{skipped_empty} serve no cell, {skipped_full} have no room\n")
    handle.write(f"{grid_groups} groups of {group_cells} cells on the grid, {cover_groups} of {cover_cells} "
                 f"cells, without the flop, to bring every free row site within {cover_reach / units:.0f} um "
                 f"of a group (samples every {cover_step / units:.0f} um)\n")
    handle.write(f"{len(groups)} groups: {spare_count} cells, {spare_area:.1f} um2, "
                 f"{share:.2f}% of the {cell_count} other cells at global placement\n\n")
    handle.write(f"{'group':10s} {'node x, y (um)':>18s} {'centre x, y (um)':>20s} {'offset':>7s}\n")
    for group in groups:
        handle.write(f"{group['name']:10s} {group['node_um'][0]:8.1f} {group['node_um'][1]:8.1f}   "
                     f"{group['centre_um'][0]:8.1f} {group['centre_um'][1]:8.1f}   {group['offset_um']:6.1f}\n")
design.writeDb(f"{build_dir}/spares.odb")
print(f"spares: wrote {build_dir}/spares.odb")
