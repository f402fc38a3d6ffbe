#!/usr/bin/env python3
"""Worst setup and hold paths of a routed level, split by cause."""

import os
import re
import subprocess
import sys


def say(message):
    print(f"path_margins: {message}", flush=True)


# Split a report into paths
def read_paths(path):
    text = open(path).read()
    paths = []
    for block in re.split(r"\n(?=Startpoint: )", text):
        if not block.startswith("Startpoint:"):
            continue
        paths.append(block)
    return paths


# Sum the cell and wire delays of the data path and read the clock edges
def summarize(block):
    field = lambda pattern: (re.search(pattern, block, re.S) or [None, "?"])[1]
    start = field(r"Startpoint: (\S+)")
    end = field(r"Endpoint: (\S+)")
    kind = field(r"Path Type: (\S+)")
    mode = field(r"Mode: (\S+)")
    scene = field(r"Corner: (\S+)")
    slack = float(field(r"(-?[\d.]+)\s+slack \("))
    lines = block.splitlines()
    sections = []
    current = []
    for line in lines:
        current.append(line)
        if re.search(r"data arrival time\s*$", line) or re.search(r"data required time\s*$", line):
            sections.append(current)
            current = []
    launch, capture = sections[0], sections[1]
    cell = wire = 0.0
    stages = 0
    launch_clock = None
    data = False
    previous_pin = None
    for line in launch:
        match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
        if not match:
            match_port = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((in|out)\)", line)
            continue
        delay, time, edge, pin, cell_name = match.groups()
        delay = float(delay)
        if re.search(r"/(CLK|A_CLK|B_CLK|clk_core|clk_reg)$", pin) and not data:
            launch_clock = float(time)
            data = True
            continue
        if not data:
            continue
        if previous_pin is not None and pin.rsplit("/", 1)[0] == previous_pin.rsplit("/", 1)[0]:
            cell += delay
            stages += 1
        else:
            wire += delay
        previous_pin = pin
    capture_clock = None
    for line in capture:
        match = re.match(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)", line)
        if match and re.search(r"/(CLK|A_CLK|B_CLK|RESET_B|GATE|GATE_N)$", match.group(4)):
            capture_clock = float(match.group(2))
    # A path under set_max_delay has no clock uncertainty and no library check
    optional = lambda pattern: float(field(pattern)) if field(pattern) != "?" else None
    uncertainty = optional(r"(-?[\d.]+)\s+-?[\d.]+\s+clock uncertainty")
    pessimism = optional(r"(-?[\d.]+)\s+-?[\d.]+\s+clock reconvergence pessimism")
    check = field(r"(-?[\d.]+)\s+-?[\d.]+\s+library (?:setup|hold|removal|recovery) time")
    return dict(start=start, end=end, kind=kind, mode=mode, scene=scene, slack=slack, stages=stages, cell=cell,
                wire=wire, launch=launch_clock, capture=capture_clock, uncertainty=uncertainty,
                pessimism=pessimism, check=float(check) if check != "?" else None)


def show(value):
    return "none" if value is None else f"{value:.3f}"


def main():
    level = os.environ.get("LEVEL", "rmf_part")
    build = os.environ.get("BUILD_DIR", f"build/{level}")
    out = f"{build}/reports/path_margins.txt"
    say(f"{level}: worst paths of {build}/final.odb")
    environment = dict(os.environ, OUT_FILE=out)
    subprocess.run(["openroad", "-no_init", "-exit", "-threads", "4", "-log", f"{build}/logs/path_margins.log",
                    "scripts/margins/path_margins.tcl"], env=environment, check=True, stdout=subprocess.DEVNULL)
    paths = [summarize(block) for block in read_paths(out)]
    if not paths:
        sys.exit(f"path_margins: no path in {out}")
    for path in paths:
        say(f"{path['kind']} {path['mode']} {path['scene']}: slack {path['slack']:+.3f} ns, {path['start']} to "
            f"{path['end']}")
        launch = f"{path['launch']:.3f}" if path["launch"] is not None else "port"
        capture = f"{path['capture']:.3f}" if path["capture"] is not None else "port"
        say(f"  {path['stages']} cells {path['cell']:.3f} ns, wires {path['wire']:.3f} ns; clock at launch "
            f"{launch} ns, at capture {capture} ns; uncertainty {show(path['uncertainty'])}, "
            f"pessimism removed {show(path['pessimism'])}, library check {show(path['check'])}")


if __name__ == "__main__":
    main()
