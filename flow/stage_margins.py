#!/usr/bin/env python3
"""Stage setup margins from the endpoint slacks of one run."""

import re
import sys

sys.path.insert(0, "flow")
import flowconfig

STAGES = {"place": "place_stage_margin", "cts": "cts_stage_margin", "route_global": "grt_stage_margin"}
FINAL = "route_detail_timing"
LISTED = 2.0


# Read the slack of every endpoint that a stage lists, worst first
def read_endpoints(path):
    slacks = {}
    for line in open(path):
        match = re.match(r"^(\S+) \(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((?:MET|VIOLATED)\)", line)
        if match:
            name = match.group(1)
            slacks[name] = min(slacks.get(name, float("inf")), float(match.group(4)))
    return slacks


config = flowconfig.Config()
report_dir = sys.argv[1] if len(sys.argv) > 1 else config["report_dir"]
final = read_endpoints(f"{report_dir}/{FINAL}_endpoints.txt")
failing = {name: slack for name, slack in final.items() if slack < 0}
print(f"stage_margins: {len(final)} endpoints listed after extraction, {len(failing)} of them failing")
print(f"{'stage':14s} {'written':>8s} {'needed':>8s} {'largest':>8s} {'median':>8s}  endpoint with the largest drop")
misses = 0
for stage, setting in STAGES.items():
    written = float(config[setting])

    # The placement stage lists only its 50 worst endpoints, with ideal clocks
    path = f"{report_dir}/{stage}_endpoints.txt"
    if stage == "place":
        path = f"{report_dir}/place_timing.txt"
    try:
        slacks = read_endpoints(path)
    except FileNotFoundError:
        print(f"{stage:14s} no endpoint list in {path}")
        misses += 1
        continue
    listed = max(slacks.values()) if stage == "place" and slacks else LISTED

    # The needed margin is the best stage slack of any endpoint that fails
    # after extraction. An endpoint that the stage does not list has more
    # than the listed slack there. The drop is the stage slack less the
    # slack after extraction, over the endpoints within 0.5 ns of failing.
    needed = max((slacks.get(name, listed) for name in failing), default=float("-inf"))
    drops = sorted((slacks[name] - final[name], name) for name in final if name in slacks and final[name] < 0.5)
    largest, setter = drops[-1] if drops else (float("nan"), "-")
    median = drops[len(drops) // 2][0] if drops else float("nan")
    needed_text = f"{needed:8.3f}" if failing else "    none"
    print(f"{stage:14s} {written:8.3f} {needed_text} {largest:8.3f} {median:8.3f}  {setter}")
    if failing and needed >= written:
        misses += 1
        print(f"stage_margins: MISS {stage}: an endpoint with {needed:.3f} ns there fails after extraction")
    if largest > written:
        misses += 1
        print(f"stage_margins: MISS {stage}: {setter} drops {largest:.3f} ns to extraction")
print(f"stage_margins: {'PASS' if misses == 0 else 'FAIL'}")
sys.exit(1 if misses else 0)
