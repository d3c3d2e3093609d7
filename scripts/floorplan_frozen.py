#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# floorplan_frozen.py : SRAMs, rows and power grid of two DEFs
# -----------------------------------------------------------------------------

import os
import re
import sys

SRAM_MACRO = "fakeram_256x64"
SRAM_COUNT = 8
GRID_NETS = ("VDD", "VSS")
SHOWN = 5
VIA_NAME = re.compile(r"[A-Za-z_]")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class DefError(Exception):
    pass


# =============================================================================
# DEF reader
# =============================================================================

class Lines:
    """Lines of a file with the number of the last one read"""

    def __init__(self, file):
        self.file = file
        self.number = 0

    def __iter__(self):
        return self

    def __next__(self):
        line = next(self.file)
        self.number += 1
        return line


def statements(lines, path):
    """Statements of one section, each as (line number, tokens)"""
    first = lines.number
    tokens = []
    start = None
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            return
        if start is None:
            start = lines.number
        tokens.extend(words)
        if tokens[-1] == ";":
            yield start, tokens[:-1]
            tokens = []
            start = None
    raise DefError(f"{path}: section from line {first} has no END")


def point(tokens, index, previous, path, number):
    """( x y [extension] ), with * for the previous coordinate"""
    try:
        end = tokens.index(")", index)
    except ValueError:
        raise DefError(f"{path}:{number}: unclosed point") from None
    values = tokens[index + 1:end]
    if len(values) not in (2, 3):
        raise DefError(f"{path}:{number}: point ( {' '.join(values)} ) not understood")
    try:
        coordinates = []
        for axis, value in enumerate(values[:2]):
            if value == "*":
                if previous is None:
                    raise DefError(f"{path}:{number}: * in the first point of a path")
                coordinates.append(previous[axis])
            else:
                coordinates.append(int(value))
    except ValueError:
        raise DefError(f"{path}:{number}: point ( {' '.join(values)} ) not understood") from None
    return tuple(coordinates), end + 1


def special_wiring(net, tokens, path, number):
    """Wires, vias and rectangles of one special net as a set"""
    shapes = set()
    index = 0
    while index < len(tokens) and tokens[index] not in ("+", "NEW"):
        index += 1

    while index < len(tokens):
        word = tokens[index]

        # Path on one layer, with vias at its points
        if word == "NEW" or (word == "+" and tokens[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD")):
            index += 1 if word == "NEW" else 2
            if tokens[index - 1] == "SHIELD":
                index += 1
            layer, width = tokens[index], tokens[index + 1]
            index += 2
            shape = ""
            while index < len(tokens) and tokens[index] == "+":
                option = tokens[index + 1]
                if option == "SHAPE":
                    shape = tokens[index + 2]
                elif option not in ("STYLE", "MASK"):
                    break
                index += 3
            previous = None
            while index < len(tokens) and tokens[index] not in ("NEW", "+"):
                if tokens[index] == "(":
                    here, index = point(tokens, index, previous, path, number)
                    if previous is not None and here != previous:
                        shapes.add(("wire", net, layer, int(width), shape) + tuple(sorted((previous, here))))
                    previous = here
                    continue
                if previous is None:
                    raise DefError(f"{path}:{number}: via {tokens[index]} before any point")
                via = tokens[index]
                if not VIA_NAME.match(via):
                    raise DefError(f"{path}:{number}: {net}: token {via} not understood")
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    via += " " + tokens[index]
                    index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    via += " " + " ".join(tokens[index:index + 8])
                    index += 8
                shapes.add(("via", net, via, shape, previous))
            continue

        # Rectangle or polygon
        if word == "+" and tokens[index + 1] in ("RECT", "POLYGON"):
            kind, layer = tokens[index + 1], tokens[index + 2]
            index += 3
            if index < len(tokens) and tokens[index] == "+" and tokens[index + 1] == "MASK":
                index += 3
            corners = []
            while index < len(tokens) and tokens[index] == "(":
                corner, index = point(tokens, index, corners[-1] if corners else None, path, number)
                corners.append(corner)
            shapes.add((kind.lower(), net, layer, "", tuple(corners)))
            continue

        # Net properties
        if word == "+" and tokens[index + 1] in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE"):
            index += 3
            continue
        raise DefError(f"{path}:{number}: {net}: token {word} {' '.join(tokens[index + 1:index + 3])} not understood")
    return shapes


def read_floorplan(path):
    if not os.path.isfile(path):
        raise DefError(f"{path} is missing")
    srams = {}
    rows = set()
    grid = {net: set() for net in GRID_NETS}
    units = die = None
    sections = set()

    with open(path) as def_file:
        lines = Lines(def_file)
        for line in lines:
            number = lines.number
            words = line.split()
            if not words:
                continue
            keyword = words[0]

            if keyword == "UNITS":
                units = int(words[3])
            elif keyword == "DIEAREA":
                die = tuple(int(word) for word in words if word.lstrip("-").isdigit())
            elif keyword == "ROW":
                if words[-1] != ";" or len(words) < 7:
                    raise DefError(f"{path}:{number}: row not understood")
                rows.add(tuple(words[2:-1]))

            elif keyword == "COMPONENTS":
                sections.add(keyword)
                for start, tokens in statements(lines, path):
                    if len(tokens) < 3 or tokens[0] != "-":
                        raise DefError(f"{path}:{start}: component not understood")
                    if tokens[2] != SRAM_MACRO:
                        continue
                    placement = None
                    for index, word in enumerate(tokens):
                        if word in ("PLACED", "FIXED") and tokens[index + 1] == "(":
                            placement = (int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5])
                    if placement is None:
                        raise DefError(f"{path}:{start}: SRAM {tokens[1]} is not placed")
                    srams[tokens[1]] = placement

            elif keyword == "SPECIALNETS":
                sections.add(keyword)
                for start, tokens in statements(lines, path):
                    if len(tokens) < 2 or tokens[0] != "-":
                        raise DefError(f"{path}:{start}: special net not understood")
                    if tokens[1] in grid:
                        grid[tokens[1]].update(special_wiring(tokens[1], tokens, path, start))

            elif keyword == "END" and words[1:] == ["DESIGN"]:
                sections.add("END DESIGN")

    if units is None or die is None:
        raise DefError(f"{path}: no UNITS or DIEAREA")
    for section in ("COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            raise DefError(f"{path}: no {section} section")
    if "END DESIGN" not in sections:
        raise DefError(f"{path}: no END DESIGN, the file is cut short")
    if not rows:
        raise DefError(f"{path}: no rows")
    if len(srams) != SRAM_COUNT:
        raise DefError(f"{path}: {len(srams)} instances of {SRAM_MACRO}, expected {SRAM_COUNT}")
    for net, shapes in grid.items():
        if not shapes:
            raise DefError(f"{path}: no special wiring of {net}")
    return units, die, srams, rows, grid


# =============================================================================
# Comparison
# =============================================================================

if len(sys.argv) != 3:
    sys.exit("usage: floorplan_frozen.py BASE.def FINAL.def")
base_path, final_path = sys.argv[1:]
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


def microns(value, units):
    return f"{value / units:.3f}"


def outline(die, units):
    return " ".join(f"({microns(x, units)} {microns(y, units)})" for x, y in zip(die[::2], die[1::2]))


def row_text(row, units):
    site, x, y, orientation = row[:4]
    text = f"row of {site} at ({microns(int(x), units)} {microns(int(y), units)}) {orientation}"
    return text + (" " + " ".join(row[4:]) if len(row) > 4 else "")


def shape_text(shape, units):
    kind, net = shape[0], shape[1]
    if kind == "wire":
        layer, width, style, start, end = shape[2:]
        return (f"{net} {layer} {style or 'wire'} {microns(width, units)} wide from "
                f"({microns(start[0], units)} {microns(start[1], units)}) to "
                f"({microns(end[0], units)} {microns(end[1], units)})")
    if kind == "via":
        via, style, (x, y) = shape[2:]
        return f"{net} {style or 'wire'} via {via} at ({microns(x, units)} {microns(y, units)})"
    layer, style, corners = shape[2:]
    return f"{net} {kind} on {layer} " + " ".join(
        f"({microns(x, units)} {microns(y, units)})" for x, y in corners)


def report(label, differences):
    for text in differences[:SHOWN]:
        fail(f"{label}: {text}")
    if len(differences) > SHOWN:
        fail(f"{label}: {len(differences) - SHOWN} more differences")


layouts = []
for path in (base_path, final_path):
    try:
        layouts.append(read_floorplan(path))
    except (OSError, UnicodeDecodeError, ValueError, IndexError, DefError) as error:
        fail(f"{error}" if isinstance(error, DefError) else f"{path}: {type(error).__name__}: {error}")

if len(layouts) == 2:
    (base_units, base_die, base_srams, base_rows, base_grid), \
        (final_units, final_die, final_srams, final_rows, final_grid) = layouts
    units = base_units

    # Units and outline
    if base_units != final_units:
        fail(f"{base_units} units per micron in {base_path}, {final_units} in {final_path}")
    elif base_die != final_die:
        fail(f"die area {outline(base_die, base_units)} in {base_path}, "
             f"{outline(final_die, final_units)} in {final_path}")
    else:
        print(f"ok:   die area {outline(base_die, base_units)} alike")

    if base_units == final_units:

        # SRAMs
        differences = []
        for name in sorted(base_srams.keys() - final_srams.keys()):
            differences.append(f"{name} is missing from {final_path}")
        for name in sorted(final_srams.keys() - base_srams.keys()):
            differences.append(f"{name} is missing from {base_path}")
        for name in sorted(base_srams.keys() & final_srams.keys()):
            (base_x, base_y, base_orient), (final_x, final_y, final_orient) = base_srams[name], final_srams[name]
            if base_srams[name] != final_srams[name]:
                differences.append(
                    f"{name} is placed at ({microns(base_x, units)} {microns(base_y, units)}) {base_orient} "
                    f"in {base_path} and at ({microns(final_x, units)} {microns(final_y, units)}) {final_orient} "
                    f"in {final_path}")
        report("SRAM", differences)
        if not differences:
            print(f"ok:   {len(base_srams)} SRAMs alike in name, location and orientation")

        # Rows
        differences = [f"{row_text(row, units)} only in {base_path}" for row in sorted(base_rows - final_rows)]
        differences += [f"{row_text(row, units)} only in {final_path}" for row in sorted(final_rows - base_rows)]
        report("rows", differences)
        if not differences:
            print(f"ok:   {len(base_rows)} rows alike in site, origin, orientation and count")

        # Power grid
        for net in GRID_NETS:
            differences = [f"{shape_text(shape, units)} only in {base_path}"
                           for shape in sorted(base_grid[net] - final_grid[net])]
            differences += [f"{shape_text(shape, units)} only in {final_path}"
                            for shape in sorted(final_grid[net] - base_grid[net])]
            report(f"grid {net}", differences)
            if not differences:
                wires = sum(shape[0] == "wire" for shape in base_grid[net])
                vias = sum(shape[0] == "via" for shape in base_grid[net])
                print(f"ok:   grid {net}: {wires} wires and {vias} vias alike in layer, shape and position")

print(f"floorplan_frozen: {failures} failures")
sys.exit(1 if failures else 0)
