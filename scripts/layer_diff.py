#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layer_diff.py : routing shapes that differ between two layouts
# -----------------------------------------------------------------------------
"""Compare the wires, vias and patches of two DEFs layer by layer.

Shapes are compared as geometry, whatever net they belong to, so a layer
that lists no difference keeps its mask. Cells, pins and rows are left to
the frozen check of the sign-off. Exits 1 when a file can't be read or a
layer that --held names differs.
"""

import argparse
import re
import sys
from collections import Counter


def via_layers(text):
    """Cut layer of each via that the DEF defines."""
    layers = {}
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.S | re.M)
    if section:
        for entry in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            cut = re.search(r"LAYERS\s+\S+\s+(\S+)\s+\S+", entry.group(2)) or re.search(r"RECT\s+(V\d)\b", entry.group(2))
            if cut:
                layers[entry.group(1)] = cut.group(1)
    return layers


def cut_of(name, layers):
    if name in layers:
        return layers[name]
    match = re.match(r"(?i)via(\d)", name)
    if not match:
        raise ValueError(f"via {name} has no cut layer")
    return f"V{match.group(1)}"


def shapes(path):
    text = open(path).read()
    layers = via_layers(text)
    found = Counter()
    for section in ("SPECIALNETS", "NETS"):
        block = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
        if not block:
            raise ValueError(f"{path}: no {section} section")
        for route in re.finditer(r"\+\s+(?:ROUTED|FIXED|COVER)\s+(.*?)(?=\n\s*[-+]\s|;)", block.group(1), re.S):
            for piece in re.split(r"\bNEW\b", route.group(1)):
                tokens = re.findall(r"\(|\)|[^\s()]+", piece)
                if not tokens:
                    continue
                layer = tokens[0]
                width = ""
                index = 1
                if index < len(tokens) and re.fullmatch(r"\d+", tokens[index]):
                    width = tokens[index]
                    index += 1
                point = None
                while index < len(tokens):
                    token = tokens[index]
                    if token == "(":
                        close = tokens.index(")", index)
                        values = tokens[index + 1:close]
                        x = point[0] if values[0] == "*" else int(values[0])
                        y = point[1] if values[1] == "*" else int(values[1])
                        extension = values[2] if len(values) > 2 else ""
                        if point is not None and (x, y) != point:
                            ends = tuple(sorted([point, (x, y)]))
                            found[(layer, "wire", ends, width, extension)] += 1
                        point = (x, y)
                        index = close + 1
                    elif token == "RECT":
                        values = tokens[index + 2:index + 6]
                        box = (point[0] + int(values[0]), point[1] + int(values[1]),
                               point[0] + int(values[2]), point[1] + int(values[3]))
                        found[(layer, "patch", box)] += 1
                        index += 7
                    elif token in ("MASK", "SHAPE", "STYLE", "TAPERRULE"):
                        index += 2
                    elif token in ("TAPER", "VIRTUAL", "+"):
                        index += 1
                    else:
                        found[(cut_of(token, layers), "via", token, point)] += 1
                        index += 1
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must not differ")
    arguments = parser.parse_args()
    try:
        before = shapes(arguments.before)
        after = shapes(arguments.after)
    except (OSError, ValueError, IndexError) as error:
        print(f"FAIL: {error}")
        return 1
    removed = before - after
    added = after - before
    names = sorted({key[0] for key in before} | {key[0] for key in after},
                   key=lambda name: (int(re.sub(r"\D", "", name) or 0), name[0] == "V"))
    print(f"{'layer':<6} {'shapes before':>14} {'after':>8} {'removed':>8} {'added':>6}")
    status = 0
    for name in names:
        count_before = sum(number for key, number in before.items() if key[0] == name)
        count_after = sum(number for key, number in after.items() if key[0] == name)
        gone = sum(number for key, number in removed.items() if key[0] == name)
        new = sum(number for key, number in added.items() if key[0] == name)
        print(f"{name:<6} {count_before:>14} {count_after:>8} {gone:>8} {new:>6}")
        if name in arguments.held and (gone or new):
            print(f"FAIL: {name} differs")
            status = 1
    changed = [name for name in names if any(key[0] == name for key in removed) or any(key[0] == name for key in added)]
    print(f"layers that differ: {' '.join(changed) if changed else 'none'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
