"""Report of the strict antenna deck on a level's GDS.

Lists each gate over the limit with its worst cumulative ratio, its cell
and the cell's input nets, from the final databases, and exits 1 on any
gate or on a report database that it cannot read. Gates at most 10% over
the limit are listed apart as marginal and fail too.

Usage (openroad -python):
  strict_report.py --lyrdb R.lyrdb --report R.txt [--odb TOP.odb [--block NAME=BLOCK.odb]]
"""

import argparse
import sys
import xml.etree.ElementTree as ET

import odb

# The deck's cumulative value for each rule, by the layer in its name
CUMULATIVE = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}


def read_items(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"strict_report: cannot read {path}: {error}")
    categories = [c.find("name").text for c in root.find("categories").iter("category")]
    if not any(name.startswith("Ant.b") for name in categories):
        sys.exit(f"strict_report: {path} has no Ant.b rule, so the deck did not run in full")
    items = []
    for item in root.find("items") if root.find("items") is not None else []:
        category = item.find("category").text.strip("'")
        polygon = None
        values = {}
        for value in item.find("values"):
            text = value.text or ""
            if text.startswith("polygon:") or text.startswith("box:"):
                points = text.split(":", 1)[1].strip(" ()").replace(";", ",").split(",")
                numbers = [float(p) for p in points]
                xs, ys = numbers[0::2], numbers[1::2]
                polygon = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
            elif text.startswith("[#"):
                name, rest = text[2:].split("]", 1)
                try:
                    values[name] = float(rest.split(":", 1)[1])
                except (IndexError, ValueError):
                    sys.exit(f"strict_report: unparsed value '{text}' in {path}")
            else:
                sys.exit(f"strict_report: unparsed value '{text}' in {path}")
        if polygon is None:
            sys.exit(f"strict_report: an item of {category} in {path} has no polygon")
        layer = category.split("_", 1)[1] if "_" in category else ""
        ratio = values.get(CUMULATIVE.get(layer, ""), None)
        items.append((category, ratio, polygon))
    return items


def load_block(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


MARGINAL = 220.0


def find_cell(block, x, y):
    """The instance of the block whose outline holds the point, in dbu; a fill cell only where no other does."""
    filler = None
    for inst in block.getInsts():
        box = inst.getBBox()
        if box.xMin() <= x <= box.xMax() and box.yMin() <= y <= box.yMax():
            if inst.getMaster().getType() == "CORE_SPACER":
                filler = inst
                continue
            return inst
    return filler


def inputs(inst):
    names = []
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is not None and iterm.isInputSignal():
            names.append(f"{iterm.getMTerm().getName()}={net.getName()}")
    return " ".join(names)


def locate(top, blocks, x_um, y_um):
    if top is None:
        return "no database given"
    dbu = top.getDbUnitsPerMicron()
    x, y = round(x_um * dbu), round(y_um * dbu)
    inst = find_cell(top, x, y)
    if inst is None:
        return "no cell"
    name = inst.getName()
    master = inst.getMaster().getName()
    if master in blocks:
        transform = inst.getTransform()
        transform.invert()
        point = odb.Point(x, y)
        transform.apply(point)
        inner = find_cell(blocks[master], point.getX(), point.getY())
        if inner is None:
            return f"{name} ({master}), no cell inside"
        return f"{name}/{inner.getName()} ({inner.getMaster().getName()}) {inputs(inner)}"
    return f"{name} ({master}) {inputs(inst)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyrdb", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--block", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    items = read_items(args.lyrdb)
    top = load_block(args.odb) if args.odb else None
    blocks = {}
    for entry in args.block:
        name, path = entry.split("=", 1)
        blocks[name] = load_block(path)

    # One line for each gate, worst rule first; marginal gates apart
    failing = []
    marginal = []
    by_gate = {}
    for category, ratio, (x, y) in items:
        by_gate.setdefault((round(x, 3), round(y, 3)), []).append((category, ratio))
    for (x, y), rules in sorted(by_gate.items()):
        where = locate(top, blocks, x, y)
        worst = max(rules, key=lambda rule: rule[1] if rule[1] is not None else -1)
        rules_text = ", ".join(f"{c} {r:.1f}" if r is not None else c for c, r in rules)
        worst_text = f"{worst[1]:.1f}" if worst[1] is not None else "-"
        line = f"({x:.3f}, {y:.3f}) worst {worst[0]} {worst_text}: {where}; {rules_text}"
        if all(c.startswith(("Ant.b", "Ant.e")) and r is not None and r <= MARGINAL for c, r in rules):
            marginal.append(line)
        else:
            failing.append(line)

    with open(args.report, "w") as handle:
        handle.write(f"Strict antenna deck, {args.lyrdb}: {len(items)} items on {len(by_gate)} gates, "
                     f"{len(failing)} over {MARGINAL:.0f} or on another rule, {len(marginal)} marginal\n\n")
        handle.write(f"Over {MARGINAL:.0f}, or on another rule:\n")
        for line in failing:
            handle.write(line + "\n")
        handle.write(f"\nMarginal, cumulative ratio over 200 and at most {MARGINAL:.0f}:\n")
        for line in marginal:
            handle.write(line + "\n")
    print(open(args.report).read())
    if failing or marginal:
        print(f"strict_report: FAIL, {len(failing) + len(marginal)} gates over the limit, "
              f"{len(marginal)} of them marginal ({args.report})")
        sys.exit(1)
    print(f"strict_report: PASS, no gate over the limit ({args.report})")


if __name__ == "__main__":
    main()
