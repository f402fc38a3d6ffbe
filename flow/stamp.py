#!/usr/bin/env python3
"""Content stamp of a stage's inputs."""

import hashlib
import os
import sys


# Hash only the named sections of a configuration
# An input written as FILE@Heading,Heading stands for those sections alone.
# A section starts at a comment line that follows a blank line.
def sections(path, headings):
    wanted = {heading.strip() for heading in headings.split(",")}
    text = []
    current = None
    previous_blank = True
    with open(path) as handle:
        for line in handle:
            if previous_blank and line.startswith("# "):
                current = line[2:].strip()
            if current in wanted:
                text.append(line)
            previous_blank = not line.strip()
    return "".join(text).encode()


stamp = sys.argv[1]
digest = hashlib.sha256()
for name in sorted(set(sys.argv[2:])):
    digest.update(name.encode() + b"\0")
    path, _, headings = name.partition("@")
    if not os.path.isfile(path):
        digest.update(b"missing")
    elif headings:
        digest.update(sections(path, headings))
    else:
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                digest.update(block)
# Rewrite the stamp only when the content changed, so that make sees no
# newer date otherwise
line = digest.hexdigest() + "\n"
old = None
if os.path.exists(stamp):
    with open(stamp) as handle:
        old = handle.read()
if line != old:
    os.makedirs(os.path.dirname(stamp), exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(line)
    print(f"stamp: inputs of {os.path.basename(stamp)} changed")
