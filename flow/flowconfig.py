"""Level configuration for the Python stages."""

import json
import os
import subprocess


def split(text):
    """Split a well-formed Tcl list into its elements."""
    items = []
    index = 0
    length = len(text)
    while index < length:
        while index < length and text[index].isspace():
            index += 1
        if index >= length:
            break
        if text[index] == "{":
            depth = 1
            start = index + 1
            index += 1
            while index < length and depth:
                if text[index] == "\\":
                    index += 1
                elif text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                index += 1
            items.append(text[start:index - 1])
        elif text[index] == '"':
            start = index + 1
            index += 1
            while index < length and text[index] != '"':
                index += 2 if text[index] == "\\" else 1
            items.append(text[start:index])
            index += 1
        else:
            start = index
            while index < length and not text[index].isspace():
                index += 1
            items.append(text[start:index].replace("\\", ""))
    return items


class Config:
    """Settings of one level, read through Tcl so that both sides agree."""

    def __init__(self, level=None, config_file=None):
        environment = dict(os.environ)
        if level:
            environment["LEVEL"] = level
        if config_file:
            environment["CONFIG"] = config_file
        output = subprocess.run(["tclsh", "flow/config_dump.tcl"], env=environment,
                                check=True, capture_output=True, text=True).stdout
        self.values = json.loads(output)

    def __getitem__(self, name):
        return self.values[name]

    def __contains__(self, name):
        return name in self.values

    def list(self, name):
        return split(self.values[name])

    def number(self, name):
        return float(self.values[name])
