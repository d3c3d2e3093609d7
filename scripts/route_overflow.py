#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_overflow.py : gcells over capacity after global routing
# -----------------------------------------------------------------------------
"""Usage: route_overflow.py GRID

GRID is the file that congestion_grid.tcl writes from the last global route.
Exits 1 if any gcell of any layer uses more tracks than it has, or if the
file cannot be read whole.
"""

import sys


def main(path):
    with open(path) as grid:
        lines = grid.read().splitlines()

    columns = rows = None
    layer = None
    row = 0
    layers = {}
    over = []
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
            layers[layer] = 0
            row = 0
        else:
            if layer is None or columns is None or rows is None:
                raise SystemExit(f"FAIL: {path}:{number}: gcell data before the grid or layer")
            if len(fields) != len(columns):
                raise SystemExit(f"FAIL: {path}:{number}: {len(fields)} gcells, expected {len(columns)}")
            for column, cell in enumerate(fields):
                try:
                    usage, capacity = (int(value) for value in cell.split("/"))
                except ValueError:
                    raise SystemExit(f"FAIL: {path}:{number}: cannot read gcell '{cell}'")
                if usage > capacity:
                    over.append((layer, columns[column], rows[row], usage, capacity))
            row += 1
            layers[layer] = row

    if not layers:
        raise SystemExit(f"FAIL: {path}: no layer in the grid")
    for name, count in layers.items():
        if count != len(rows):
            raise SystemExit(f"FAIL: {path}: {name} has {count} gcell rows, expected {len(rows)}")

    for name, x, y, usage, capacity in over:
        print(f"FAIL: {name} gcell at ({x / 1000:.2f}, {y / 1000:.2f}) um uses {usage} of {capacity} tracks")
    if over:
        print(f"FAIL: {len(over)} gcells over capacity on {len(set(entry[0] for entry in over))} layers")
        return 1
    print(f"ok: no gcell over capacity on {', '.join(layers)}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1]))
