#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# route_demand.py : wanted against free tracks across each SRAM column
# -----------------------------------------------------------------------------
"""Usage: route_demand.py FREE ALL LOCAL

The three grids are those of route_demand.tcl. For each column of SRAMs
(SRAMs that touch count as one), the gcell column with the most wanted
tracks over the SRAMs is reported: horizontal tracks wanted and free over
the SRAMs (the band) and across the whole height of the die (the cut), with
every net and with the broadcast trees left out.
"""

import sys


def read_grid(path):
    grid = {"macros": [], "layers": {}, "directions": {}}
    layer = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "x":
                grid["x"] = [int(value) for value in fields[1:]]
            elif key == "y":
                grid["y"] = [int(value) for value in fields[1:]]
            elif key == "macro":
                grid["macros"].append(tuple(int(value) for value in fields[1:5]))
            elif key == "layer":
                layer = fields[1]
                grid["layers"][layer] = []
                grid["directions"][layer] = fields[2]
            elif key in ("dbu", "die"):
                continue
            else:
                if layer is None or "x" not in grid:
                    raise SystemExit(f"{path}:{number}: gcell data before the grid or layer")
                try:
                    cells = [tuple(int(value) for value in cell.split("/")) for cell in fields]
                except ValueError:
                    raise SystemExit(f"{path}:{number}: cannot read the gcells")
                if len(cells) != len(grid["x"]) - 1:
                    raise SystemExit(f"{path}:{number}: {len(cells)} gcells, expected {len(grid['x']) - 1}")
                grid["layers"][layer].append(cells)
    if not grid["layers"] or not grid["macros"]:
        raise SystemExit(f"{path}: no layer or no SRAM in the grid")
    for name, rows in grid["layers"].items():
        if len(rows) != len(grid["y"]) - 1:
            raise SystemExit(f"{path}: {name} has {len(rows)} gcell rows, expected {len(grid['y']) - 1}")
    return grid


def columns_of_srams(macros):
    groups = []
    for box in sorted(macros):
        if groups and box[0] - groups[-1][2] < 1000:
            last = groups[-1]
            groups[-1] = (last[0], min(last[1], box[1]), max(last[2], box[2]), max(last[3], box[3]), last[4] + 1)
        else:
            groups.append(box + (1,))
    return groups


def tracks(grid, column, rows, free):
    total = 0
    for name, cells in grid["layers"].items():
        if grid["directions"][name] != "horizontal":
            continue
        for row in rows:
            usage, capacity = cells[row][column]
            total += max(0, capacity - usage) if free else usage
    return total


def main(free_path, all_path, local_path):
    free = read_grid(free_path)
    wanted = {"all nets": read_grid(all_path), "without broadcast": read_grid(local_path)}
    for grid in wanted.values():
        if grid["x"] != free["x"] or grid["y"] != free["y"]:
            raise SystemExit("the grids differ in their gcells")

    xs = free["x"]
    ys = free["y"]
    all_rows = range(len(ys) - 1)
    print("SRAM column        x (um)  nets               band wanted/free   cut wanted/free")
    for west, south, east, north, count in columns_of_srams(free["macros"]):
        band = [row for row in all_rows if ys[row] >= south and ys[row + 1] <= north]
        inside = [column for column in range(len(xs) - 1) if xs[column] >= west and xs[column + 1] <= east]
        if not band or not inside:
            raise SystemExit(f"no gcell lies inside the SRAMs at x = {west / 1000:.2f} um")
        busiest = max(inside, key=lambda column: tracks(wanted["all nets"], column, band, False))
        name = f"{west / 1000:.1f}-{east / 1000:.1f}"
        band_free = tracks(free, busiest, band, True)
        cut_free = tracks(free, busiest, all_rows, True)
        for label, grid in wanted.items():
            band_wanted = tracks(grid, busiest, band, False)
            cut_wanted = tracks(grid, busiest, all_rows, False)
            print(f"{name:<18} {xs[busiest] / 1000:6.2f}  {label:<18} "
                  f"{band_wanted:4d}/{band_free:4d} {100 * band_wanted / band_free:4.0f}%   "
                  f"{cut_wanted:4d}/{cut_free:4d} {100 * cut_wanted / cut_free:4.0f}%")
            name = ""
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    sys.exit(main(*sys.argv[1:]))
