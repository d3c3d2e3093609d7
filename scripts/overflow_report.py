#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# overflow_report.py : gcells over capacity after global routing, by layer
# -----------------------------------------------------------------------------
"""Usage: overflow_report.py NAME GRID

GRID is the file that congestion_grid.tcl writes from the last global route.
Prints, for each layer, the gcells whose wires exceed their tracks, the
tracks over in all and the worst gcell. The overflow is a figure of the
flow, not a target, so the report exits 0 whatever it counts, and 1 only
when the file cannot be read whole.
"""

import sys


def read_grid(path):
    """Returns the layers in file order and, for each, its gcells over."""
    with open(path) as grid:
        lines = grid.read().splitlines()

    columns = rows = layer = None
    row = 0
    layers = {}
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        key = fields[0]
        if key == "x":
            columns = [int(value) for value in fields[1:-1]]
        elif key == "y":
            rows = [int(value) for value in fields[1:-1]]
        elif key in ("dbu", "die", "macro"):
            continue
        elif key == "layer":
            layer = fields[1]
            layers[layer] = {"rows": 0, "over": []}
            row = 0
        else:
            if layer is None or columns is None or rows is None:
                raise ValueError(f"{path}:{number}: gcell data before the grid or layer")
            if len(fields) != len(columns):
                raise ValueError(f"{path}:{number}: {len(fields)} gcells, expected {len(columns)}")
            for column, cell in enumerate(fields):
                try:
                    usage, capacity = (int(value) for value in cell.split("/"))
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot read gcell '{cell}'")
                if usage > capacity:
                    layers[layer]["over"].append((usage - capacity, columns[column], rows[row]))
            row += 1
            layers[layer]["rows"] = row

    if not layers:
        raise ValueError(f"{path}: no layer in the grid")
    for name, data in layers.items():
        if data["rows"] != len(rows):
            raise ValueError(f"{path}: {name} has {data['rows']} gcell rows, expected {len(rows)}")
    return layers


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def main(name, path):
    try:
        layers = read_grid(path)
    except (OSError, ValueError) as error:
        print(f"FAIL: {name}: {error}")
        return 1

    total = 0
    for layer, data in layers.items():
        over = data["over"]
        if not over:
            continue
        total += len(over)
        excess, x, y = max(over)
        print(f"{name}: {layer}: {count(len(over), 'gcell')} over capacity, "
              f"{count(sum(entry[0] for entry in over), 'track')} over in all, "
              f"worst {excess} at ({x / 1000:.2f}, {y / 1000:.2f}) um")
    print(f"{name}: {count(total, 'gcell')} over capacity after global routing (a figure of the flow, not a target)")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
