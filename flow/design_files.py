#!/usr/bin/env python3
"""RTL files of a design list, for make."""

import json
import sys

try:
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
except OSError:
    sys.exit(0)
print(" ".join(design["files"]))
