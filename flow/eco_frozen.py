#!/usr/bin/env python3
"""Exceptions of an ECO's frozen check, from the ECO's report."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="Write or check the [frozen] except list of an ECO's sign-off file")
parser.add_argument("report", help="eco.json of the ECO's build")
parser.add_argument("toml", help="sign-off configuration with the except block")
parser.add_argument("--prefix", required=True, help="name prefix of the ECO's new cells")
parser.add_argument("--registers", nargs="+", required=True, help="patterns of the new registers")
parser.add_argument("--check", action="store_true", help="fail if the file differs instead of writing it")
args = parser.parse_args()

# Read the removed cells, and name the added sinks and clock buffers
with open(args.report) as handle:
    report = json.load(handle)
names = list(args.registers) + [f"{args.prefix}_clkbuf_*"] + sorted(report["removed"])
block = "except = [\n" + "".join(f'  "{name}",\n' for name in names) + "]\n"

# Replace the block between the markers
with open(args.toml) as handle:
    text = handle.read()
pattern = re.compile(r"(# begin except[^\n]*\n).*?(# end except)", re.S)
if not pattern.search(text):
    sys.exit(f"eco_frozen: no except markers in {args.toml}")
updated = pattern.sub(lambda match: match[1] + block + match[2], text)
if args.check:
    if updated != text:
        print(f"eco_frozen: FAIL, the except list of {args.toml} differs from {args.report}")
        sys.exit(1)
    print(f"eco_frozen: PASS, {len(names)} exceptions of {args.toml} match {args.report}")
else:
    with open(args.toml, "w") as handle:
        handle.write(updated)
    print(f"eco_frozen: wrote {len(names)} exceptions into {args.toml}")
