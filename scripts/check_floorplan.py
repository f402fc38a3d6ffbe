# Floorplan and scan check

import fnmatch
import os
import re
import sys

sys.path.insert(0, "flow")
import flowconfig
import odb

# Targets of the Canal-RMF specification (Floorplan, Clocks, resets and
# modes) and of its requirements (layers, outline, channels)
TARGETS = {
    "rmf_part": {
        "utilization": 0.52,
        "pin_edges": [("south", "*")],
        "pin_window_from_east": 250.0,
        "ping_master": "RM_IHPSG13_1P_256x32_c2_bm_bist",
        "ping_channel": (45.0, 55.0),
        "chains": [("scan_in[%d]" % i, "scan_out[%d]" % i, ["clk_core"]) for i in range(4)],
        "signal_top": "Metal5",
        "supply_layers": ["Metal5", "TopMetal1"],
    },
    "rmf_top": {
        "die": (3060.0, 2040.0),
        "pin_edges": [("west", "sp_*"), ("east", "img_*"), ("north", "reg_*"), ("north", "clk_core"),
                      ("north", "clk_reg"), ("north", "rst_core_n"), ("north", "rst_reg_n"),
                      ("north", "scan_*"), ("north", "test_mode")],
        # The specification puts the north pins near the centre. The register
        # port and the partitions' chains take 107 TopMetal1 tracks clear of
        # the partitions' straps; in the 52% outline 105 lie within 300 um of
        # the centre line, so the pins stand within 350 um.
        "north_from_centre": 350.0,
        "partition_orients": ["R0", "MY", "MX", "R180"],
        "partition_channel_max": 40.0,
        "band": (300.0, 360.0),
        "accum_master": "RM_IHPSG13_2P_256x32_c2_bm_bist",
        "accum_centre_free": 500.0,
        "accum_band_gap_max": 20.0,
        "chains": [("scan_in[16]", "scan_out[16]", ["clk_core"]), ("scan_in[17]", "scan_out[17]", ["clk_core"]),
                   ("scan_in[18]", "scan_out[18]", ["clk_core"]), ("scan_in[19]", "scan_out[19]", ["clk_reg", "clk_core"])],
        "signal_top": "TopMetal1",
        "supply_layers": ["TopMetal1", "TopMetal2"],
    },
}

level = os.environ["LEVEL"]
stage = os.environ.get("STAGE", "scan")
config = flowconfig.Config()
target = TARGETS[level]
build_dir = config["build_dir"]
misses = []


def check(name, passed, detail):
    print(f"check: {name:28s} {'ok  ' if passed else 'MISS'} {detail}")
    if not passed:
        misses.append(name)


def plain(name):
    return name.replace("\\", "")


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


print(f"check: {level} at {stage}, configuration {config['config_file']}")
block = load(f"{build_dir}/{stage}.odb")
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
tech = block.getTech()


def um(value):
    return value / dbu


def overlap(a, b):
    return a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax()


layer_order = [layer.getName() for layer in tech.getLayers() if layer.getType() == "ROUTING"]

# Utilization at the start of placement
# Cells after scan replacement and macros over the core, read from the
# floorplan before any repair buffer is added. An ECO's floorplan is that
# of the build it starts from (FLOORPLAN_DIR).
start = load(f"{os.environ.get('FLOORPLAN_DIR') or build_dir}/floorplan.odb")
start_core = start.getCoreArea()
used = 0
for inst in start.getInsts():
    master = inst.getMaster()
    used += master.getWidth() * master.getHeight()
utilization = used / (start_core.dx() * start_core.dy())
if "utilization" in target:
    goal = target["utilization"]
    check("utilization setting", abs(config.number("utilization") - goal) < 1e-6,
          f"configured {config.number('utilization'):.2f}, target {goal:.2f}")
    if config["outline_from_utilization"] == "1":
        check("starting utilization", abs(utilization - goal) <= 0.01,
              f"{100 * utilization:.1f} %, target {100 * goal:.0f} % within 1 point")
    else:
        check("starting utilization", utilization <= goal + 0.01,
              f"{100 * utilization:.1f} % in the plan's outline, at most {100 * goal:.0f} %")
else:
    check("starting utilization", True, f"{100 * utilization:.1f} %, no target at this level")

# Outline
if "die" in target:
    width, height = target["die"]
    check("outline", abs(um(die.dx()) - width) <= 1.0 and abs(um(die.dy()) - height) <= 1.0,
          f"{um(die.dx()):.2f} x {um(die.dy()):.2f} um, target {width:.0f} x {height:.0f}")

# Macros and blocks: fixed, on the grid, in the core, apart
grid = tech.getManufacturingGrid()
fixed = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
legal = True
for index, inst in enumerate(fixed):
    box = inst.getBBox()
    x, y = inst.getLocation()
    inside = core.xMin() <= box.xMin() and box.xMax() <= core.xMax() and \
        core.yMin() <= box.yMin() and box.yMax() <= core.yMax()
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER") or x % grid or y % grid or not inside:
        legal = False
        print(f"check: {plain(inst.getName())} is unfixed, off grid or outside the core")
    for other in fixed[index + 1:]:
        if overlap(box, other.getBBox()):
            legal = False
            print(f"check: {plain(inst.getName())} overlaps {plain(other.getName())}")
check("macro legality", legal, f"{len(fixed)} macros and blocks")

# Keep-outs
# Rows stop a halo short of every macro and block, and once cells are
# legalized none lies within a halo.
halo = round(config.number("macro_halo") * dbu)
check("halo setting", halo > 0, f"{um(halo):.1f} um")
intrusions = 0
for inst in fixed:
    box = inst.getBBox()
    keep = odb.Rect(box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo)
    for row in block.getRows():
        if overlap(row.getBBox(), keep):
            intrusions += 1
    if stage == "place":
        for cell in block.getInsts():
            if not cell.getMaster().isBlock() and cell.isPlaced() and overlap(cell.getBBox(), keep):
                intrusions += 1
check("keep-outs", intrusions == 0, f"{intrusions} rows or cells inside a halo")

# Macro arrangement of the partition
if level == "rmf_part":
    pings = sorted((inst for inst in fixed if inst.getMaster().getName() == target["ping_master"]),
                   key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin()))
    check("ping macro count", len(pings) == 4, f"{len(pings)} of {target['ping_master']}")
    if len(pings) == 4:
        upper, lower = pings[:2], pings[2:]
        orients = [inst.getOrient() for inst in pings]
        check("ping macro orientation", orients == ["R0", "R0", "MX", "MX"],
              f"upper {orients[0]} {orients[1]} (pins south), lower {orients[2]} {orients[3]} (pins north)")
        channel = um(min(inst.getBBox().yMin() for inst in upper) - max(inst.getBBox().yMax() for inst in lower))
        low, high = target["ping_channel"]
        check("ping channel", low <= channel <= high, f"{channel:.1f} um, target {low:.0f} to {high:.0f}")
        check("ping channel setting", low <= config.number("ping_channel") <= high,
              f"configured {config.number('ping_channel'):.1f} um")
        north = um(core.yMax() - max(inst.getBBox().yMax() for inst in upper))
        check("ping block at north edge", north <= 10.0, f"{north:.1f} um below the core's north edge")

# Partitions and accumulator macros of the top
if level == "rmf_top":
    parts = sorted((inst for inst in fixed if inst.getMaster().getName() in config.list("blocks")),
                   key=lambda inst: (-inst.getBBox().yMin(), inst.getBBox().xMin()))
    orients = [inst.getOrient() for inst in parts]
    check("partition orientation", orients == target["partition_orients"],
          f"NW NE SW SE {' '.join(orients)}, target {' '.join(target['partition_orients'])}")
    check("partition orientation setting", config.list("partition_orients") == target["partition_orients"],
          f"configured {config['partition_orients']}")
    centre = (die.xMin() + die.xMax()) // 2
    if len(parts) == 4:
        channel = um(parts[1].getBBox().xMin() - parts[0].getBBox().xMax())
        check("partition channel", 0 < channel <= target["partition_channel_max"],
              f"{channel:.2f} um, at most {target['partition_channel_max']:.0f}")
        band_low = parts[2].getBBox().yMax()
        band_high = parts[0].getBBox().yMin()
        low, high = target["band"]
        check("band", low <= um(band_high - band_low) <= high,
              f"{um(band_high - band_low):.1f} um, target {low:.0f} to {high:.0f}")
        centre = (parts[0].getBBox().xMax() + parts[1].getBBox().xMin()) // 2
        accums = [inst for inst in fixed if inst.getMaster().getName() == target["accum_master"]]
        check("accumulator macro count", len(accums) == 2, f"{len(accums)} of {target['accum_master']}")
        free = round(target["accum_centre_free"] * dbu) // 2
        clear = all(inst.getBBox().xMax() <= centre - free or inst.getBBox().xMin() >= centre + free
                    for inst in accums)
        west = sum(1 for inst in accums if inst.getBBox().xMax() <= centre - free)
        check("accumulator centre free", clear and west == 1,
              f"{target['accum_centre_free']:.0f} um macro-free centre, one macro on each side")
        gap = max((um(band_high - inst.getBBox().yMax()) for inst in accums), default=0)
        inside = all(band_low <= inst.getBBox().yMin() for inst in accums)
        check("accumulator against band north", inside and gap <= target["accum_band_gap_max"],
              f"{gap:.1f} um below the band's north side")
        check("accumulator orientation", all(inst.getOrient() == "R0" for inst in accums),
              f"{' '.join(inst.getOrient() for inst in accums)} (pins south)")

# Pin edges
# Every signal pin must sit on the edge that its target names, and the
# configuration must place its groups there too.
def edge_of(box):
    sides = []
    if box.xMin() <= die.xMin():
        sides.append("west")
    if box.xMax() >= die.xMax():
        sides.append("east")
    if box.yMin() <= die.yMin():
        sides.append("south")
    if box.yMax() >= die.yMax():
        sides.append("north")
    return sides


def wanted_edge(name):
    for edge, pattern in target["pin_edges"]:
        if fnmatch.fnmatchcase(name, pattern):
            return edge
    return None


wrong = []
centre_x = (die.xMin() + die.xMax()) // 2
far = []
terms = [term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND")]
for term in terms:
    name = plain(term.getName())
    edge = wanted_edge(name)
    pins = list(term.getBPins())
    if edge is None or not pins:
        wrong.append(name)
        continue
    box = pins[0].getBBox()
    if edge not in edge_of(box):
        wrong.append(name)
    if level == "rmf_part" and um(die.xMax() - box.xMin()) > target["pin_window_from_east"]:
        far.append(name)
    if level == "rmf_top" and edge == "north" and abs(um((box.xMin() + box.xMax()) // 2 - centre_x)) > target["north_from_centre"]:
        far.append(name)
check("pin edges", not wrong, f"{len(terms) - len(wrong)} of {len(terms)} pins on their edge"
      + (f", first off: {wrong[0]}" if wrong else ""))
if level == "rmf_part":
    check("pin window", not far, f"{len(far)} pins farther than {target['pin_window_from_east']:.0f} um from the east end")
else:
    check("north pins near centre", not far, f"{len(far)} north pins farther than {target['north_from_centre']:.0f} um from the centre")
settings_wrong = []
for entry in config.list("pin_groups"):
    edge, anchor, window, patterns = flowconfig.split(entry)[:4]
    for pattern in flowconfig.split(patterns):
        names = [plain(term.getName()) for term in terms if fnmatch.fnmatchcase(plain(term.getName()), pattern)]
        if any(wanted_edge(name) != edge for name in names) or not names:
            settings_wrong.append(f"{pattern} on {edge}")
check("pin edge settings", not settings_wrong, "configured groups on their target edges"
      + (f", first off: {settings_wrong[0]}" if settings_wrong else ""))

# Routing layers
signal_layers = config.list("signal_layers")
check("signal layer setting", signal_layers[-1] == target["signal_top"],
      f"signals {signal_layers[0]} to {signal_layers[-1]}, target up to {target['signal_top']}")
top_index = layer_order.index(target["signal_top"])
high_pins = [plain(term.getName()) for term in terms for pin in term.getBPins() for box in pin.getBoxes()
             if layer_order.index(box.getTechLayer().getName()) > top_index]
check("signal pin layers", not high_pins, f"{len(high_pins)} signal pins above {target['signal_top']}")
supply_layers = config.list("supply_layers")
missing_supply = [name for name in target["supply_layers"] if name not in supply_layers]
check("supply layer setting", not missing_supply, f"supply on {' '.join(supply_layers)}")
used_supply = set()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND"):
        for wire in net.getSWires():
            for box in wire.getWires():
                if not box.isVia():
                    used_supply.add(box.getTechLayer().getName())
stray = sorted(used_supply - set(supply_layers))
check("supply layers", not stray, f"grid on {' '.join(sorted(used_supply, key=layer_order.index))}")

# Scan chains
# Each chain is traced back from its scan output through buffers, lockup
# latches and the scan inputs of the flops to its scan input.
def driver_of(net):
    for term in net.getITerms():
        if term.getIoType() == "OUTPUT":
            return term
    for term in net.getBTerms():
        if term.getIoType() == "INPUT":
            return term
    return None


def clock_root(inst, pin):
    net = inst.findITerm(pin).getNet()
    for _ in range(64):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            return None
        if isinstance(driver, odb.dbBTerm):
            return plain(driver.getName())
        source = driver.getInst()
        if source.getMaster().getName() == config["tech(clock_gate)"]:
            net = source.findITerm("CLK").getNet()
            continue
        inputs = [term for term in source.getITerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
        if len(inputs) != 1:
            return plain(source.getName())
        net = inputs[0].getNet()
    return None


ports = {plain(term.getName()): term for term in block.getBTerms()}
first_stage = config["sync_first_stage"]
flops = {inst.getName() for inst in block.getInsts() if inst.findITerm("SCD") is not None}
on_chain = set()
lengths = []
configured = [flowconfig.split(entry) for entry in config.list("scan_chains")]
check("scan chain settings", [(c[0], c[1], c[2:]) for c in configured] == target["chains"],
      f"{len(configured)} chains configured, target {len(target['chains'])}")
for scan_in, scan_out, clocks in target["chains"]:
    label = f"chain {scan_out}"
    if scan_out not in ports or scan_in not in ports:
        check(label, False, "port missing")
        continue
    net = ports[scan_out].getNet()
    elements = []
    reached = None
    for _ in range(len(flops) + 1000):
        driver = driver_of(net) if net is not None else None
        if driver is None:
            break
        if isinstance(driver, odb.dbBTerm):
            reached = plain(driver.getName())
            break
        inst = driver.getInst()
        if inst.findITerm("SCD") is not None:
            elements.append(("flop", inst))
            net = inst.findITerm("SCD").getNet()
        elif inst.getMaster().getName() == config["tech(lockup_latch)"]:
            elements.append(("latch", inst))
            net = inst.findITerm("D").getNet()
        else:
            inputs = [term for term in inst.getITerms() if term.getSigType() == "SIGNAL" and term.getIoType() == "INPUT"]
            if len(inputs) != 1:
                break
            net = inputs[0].getNet()
    elements.reverse()
    chain_flops = [inst for kind, inst in elements if kind == "flop"]
    on_chain.update(inst.getName() for inst in chain_flops)
    lengths.append(len(chain_flops))
    roots = []
    changes_without_latch = 0
    previous = None
    for kind, inst in elements:
        if kind == "latch":
            previous = "latch"
            continue
        root = clock_root(inst, "CLK")
        if not roots or roots[-1] != root:
            if roots and previous != "latch":
                changes_without_latch += 1
            roots.append(root)
        previous = root
    ends_on_first_stage = bool(chain_flops) and fnmatch.fnmatchcase(plain(chain_flops[-1].getName()), first_stage)
    clocks_right = bool(roots) and roots[0] == clocks[0] and all(root in clocks for root in roots)
    passed = reached == scan_in and clocks_right and changes_without_latch == 0 and not ends_on_first_stage \
        and len(chain_flops) > 0
    detail = f"{len(chain_flops)} flops from {reached}, clocks {' '.join(str(r) for r in roots)}"
    if changes_without_latch:
        detail += f", {changes_without_latch} clock changes without a lockup latch"
    if ends_on_first_stage:
        detail += f", ends on {plain(chain_flops[-1].getName())}"
    check(label, passed, detail)
if lengths:
    check("chain balance", max(lengths) - min(lengths) <= 1, f"lengths {min(lengths)} to {max(lengths)}")
check("every scan flop on a chain", on_chain == flops, f"{len(on_chain)} of {len(flops)} scan flops")

# Verdict
if misses:
    print(f"check: FAIL, {len(misses)} misses: {', '.join(misses)}")
    sys.exit(1)
print("check: PASS")
