#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_lef_pins.py : abstract pins against their layout and revision
# -----------------------------------------------------------------------------

import math
import os
import sys

from layout_pins import PinError, read_def_pins, read_lef_pins

SHOWN = 10

if len(sys.argv) != 5:
    sys.exit("usage: check_lef_pins.py BASE.lef BASE.def FINAL.lef FINAL.def")
base_lef, base_def, final_lef, final_def = sys.argv[1:]
failures = 0


def fail(text):
    global failures
    failures += 1
    print(f"FAIL: {text}")


def shapes_text(shapes, units):
    return ", ".join(f"{layer} ({x1 / units:g} {y1 / units:g} {x2 / units:g} {y2 / units:g})"
                     for layer, x1, y1, x2, y2 in sorted(shapes))


def scaled(pins, factor, shift_x=0, shift_y=0):
    """{name: (direction, shapes)} with coordinates times factor, less a shift"""
    return {name: (pin.direction, {(layer, x1 * factor - shift_x, y1 * factor - shift_y,
                                    x2 * factor - shift_x, y2 * factor - shift_y)
                                   for layer, x1, y1, x2, y2 in pin.shapes})
            for name, pin in pins.items()}


def compare(label, first, second, first_name, second_name, units):
    """Pins of two sources, each {name: (direction, shapes)}; True if alike"""
    differences = []
    for name in sorted(first.keys() - second.keys()):
        differences.append(f"pin {name} is missing from {second_name}")
    for name in sorted(second.keys() - first.keys()):
        differences.append(f"pin {name} is missing from {first_name}")
    for name in sorted(first.keys() & second.keys()):
        first_direction, first_shapes = first[name]
        second_direction, second_shapes = second[name]
        if first_direction != second_direction:
            differences.append(f"pin {name} is {first_direction} in {first_name} and {second_direction} in {second_name}")
        if first_shapes != second_shapes:
            differences.append(f"pin {name} has other shapes: {shapes_text(first_shapes, units)} "
                               f"in {first_name}, {shapes_text(second_shapes, units)} in {second_name}")
    for text in differences[:SHOWN]:
        fail(f"{label}: {text}")
    if len(differences) > SHOWN:
        fail(f"{label}: {len(differences) - SHOWN} more differences")
    if not differences:
        print(f"ok:   {label}: {len(first)} pins alike in name, direction, layer and shape")
    return not differences


def read(reader, path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
        return None
    try:
        return reader(path)
    except (OSError, PinError) as error:
        fail(str(error))
        return None


# =============================================================================
# Each abstract against its layout
# =============================================================================

abstracts = []
for lef_path, def_path in ((base_lef, base_def), (final_lef, final_def)):
    abstract = read(read_lef_pins, lef_path)
    layout = read(read_def_pins, def_path)
    if abstract is None:
        continue
    abstracts.append(abstract)
    if layout is None:
        continue
    lef_units, macro, lef_pins = abstract
    def_units, die, def_pins = layout
    if def_units % lef_units:
        fail(f"{lef_path}: {lef_units} units per micron do not divide the layout's {def_units}")
        continue
    if len(def_pins) < 100:
        fail(f"{def_path}: only {len(def_pins)} pins read")
    compare(f"{lef_path} against {def_path}", scaled(lef_pins, def_units // lef_units),
            scaled(def_pins, 1, die[0], die[1]), lef_path, def_path, def_units)

# =============================================================================
# The two revisions' abstracts
# =============================================================================

if len(abstracts) == 2:
    (base_units, base_macro, base_pins), (final_units, final_macro, final_pins) = abstracts
    if base_macro != final_macro:
        fail(f"{base_lef} and {final_lef}: macro {base_macro} against {final_macro}")
    common = math.lcm(base_units, final_units)
    compare(f"{base_lef} and {final_lef}", scaled(base_pins, common // base_units),
            scaled(final_pins, common // final_units), base_lef, final_lef, common)

print(f"check_lef_pins: {failures} failures")
sys.exit(1 if failures else 0)
