# Pin comparison of two views

import argparse
import os
import re
import sys

import odb


def say(message):
    print(f"pin_compare: {message}", flush=True)


def finish(passed, summary):
    say(f"{'PASS' if passed else 'FAIL'}, {summary}")
    sys.exit(0 if passed else 1)


def natural_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def shape(box, dx=0, dy=0):
    layer = box.getTechLayer()
    name = layer.getName() if layer is not None else f"via {box.getTechVia().getName()}"
    return (name, box.xMin() - dx, box.yMin() - dy, box.xMax() - dx, box.yMax() - dy)


parser = argparse.ArgumentParser(description="Signal pins of two views: name, direction, layer and rectangles")
parser.add_argument("reference", help="database (.odb)")
parser.add_argument("other", help="database (.odb) or LEF abstract (.lef) of the same design")
parser.add_argument("--case", choices=["shifted"], help="bad input: one pin of the second view moved by one track")
args = parser.parse_args()

# Check the inputs
for path in (args.reference, args.other):
    if not os.path.isfile(path):
        finish(False, f"missing {path}")
if not args.reference.endswith(".odb"):
    finish(False, f"{args.reference} is not a database")


def read_database(path):
    say(f"reading {path}")
    db = odb.read_db(odb.dbDatabase.create(), path)
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        finish(False, f"could not read a block from {path}")
    return db


# Collect the pins of a database, relative to its die
def block_view(db):
    block = db.getChip().getBlock()
    die = block.getDieArea()
    pins = {}
    for term in block.getBTerms():
        shapes = [shape(box, die.xMin(), die.yMin()) for pin in term.getBPins() for box in pin.getBoxes()]
        pins[term.getName().replace("\\", "")] = (term.getSigType(), term.getIoType(), sorted(shapes))
    return (die.dx(), die.dy()), pins


# Collect the pins of the LEF macro named after the reference block
# The LEF is read into a second copy of the reference, for its technology,
# and the macro is taken from the library that the LEF creates, so that a
# master of the same name in the reference cannot stand in for it.
def lef_view(path, name):
    db = read_database(args.reference)
    say(f"reading {path}")
    library = odb.read_lef(db, path)
    masters = [master for master in library.getMasters() if master.getName() == name] if library else []
    if not masters:
        finish(False, f"{path} holds no macro {name}")
    master = masters[0]
    pins = {}
    for mterm in master.getMTerms():
        shapes = [shape(box) for pin in mterm.getMPins() for box in pin.getGeometry()]
        pins[mterm.getName().replace("\\", "")] = (mterm.getSigType(), mterm.getIoType(), sorted(shapes))
    return (master.getWidth(), master.getHeight()), pins


# Read both views
reference_db = read_database(args.reference)
reference_name = reference_db.getChip().getBlock().getName()
views = [block_view(reference_db)]
if args.other.endswith(".lef"):
    views.append(lef_view(args.other, reference_name))
else:
    views.append(block_view(read_database(args.other)))

# Set the supply pins aside
# They come with the power grid, after the floorplan, so a floorplan has
# none to compare.
signals = []
faults = []
for path, (outline, pins) in zip((args.reference, args.other), views):
    supplies = [name for name, pin in pins.items() if pin[0] in ("POWER", "GROUND")]
    signal = {name: pin[1:] for name, pin in pins.items() if name not in supplies}
    unplaced = [name for name, (direction, shapes) in signal.items() if not shapes]
    say(f"{path}: {len(signal)} signal pins, {len(unplaced)} without shapes, {len(supplies)} supply pins "
        f"not compared, outline {outline[0]} x {outline[1]} dbu")
    signals.append(signal)
    faults += [f"{name} has no shape in {path}" for name in unplaced]
if not signals[0]:
    finish(False, f"{args.reference} has no signal pin")

# Move the first pin of the second view by one track
if args.case == "shifted":
    name = sorted(signals[1], key=natural_key)[0]
    direction, shapes = signals[1][name]
    layer_name, x_min, y_min, x_max, y_max = shapes[0]
    layer = reference_db.getTech().findLayer(layer_name)
    pitch = layer.getPitch()
    if layer.getDirection() == "VERTICAL":
        moved = (layer_name, x_min + pitch, y_min, x_max + pitch, y_max)
    else:
        moved = (layer_name, x_min, y_min + pitch, x_max, y_max + pitch)
    signals[1][name] = (direction, sorted([moved] + shapes[1:]))
    say(f"case shifted: {name} on {layer_name} moved by one track of {pitch} dbu")

# Compare outline and pins
if views[0][0] != views[1][0]:
    faults.append(f"outline {views[0][0]} against {views[1][0]} dbu")
for name in sorted(set(signals[0]) | set(signals[1]), key=natural_key):
    if name not in signals[1]:
        faults.append(f"{name} missing from {args.other}")
    elif name not in signals[0]:
        faults.append(f"{name} missing from {args.reference}")
    elif signals[0][name][0] != signals[1][name][0]:
        faults.append(f"{name} direction {signals[0][name][0]} against {signals[1][name][0]}")
    elif signals[0][name][1] != signals[1][name][1]:
        faults.append(f"{name} shapes {signals[0][name][1]} against {signals[1][name][1]}")
for fault in faults[:20]:
    say(f"differs: {fault}")
if len(faults) > 20:
    say(f"and {len(faults) - 20} more differences")
if faults:
    finish(False, f"{len(faults)} differences between {args.reference} and {args.other}")
finish(True, f"{len(signals[0])} signal pins of {reference_name} and its outline are equal in both views")
