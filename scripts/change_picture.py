#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# change_picture.py : a metal change's nets drawn on a layout picture
# -----------------------------------------------------------------------------

import argparse
import re
import subprocess
import sys

# The layout picture has 0.27 um to the pixel and a margin round the die.
MICRONS_PER_PIXEL = 0.27
MARGIN_PIXELS     = 11


def net_wires(path, names):
    """Wire segments of the named nets, in microns."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    block = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not block:
        raise ValueError(f"{path}: no NETS section")
    wires = {}
    for entry in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", block.group(1), re.S | re.M):
        name = entry.group(1).replace("\\", "")
        if name not in names:
            continue
        segments = []
        for piece in re.split(r"\bNEW\b|\+\s+ROUTED\b", entry.group(2))[1:]:
            tokens = re.findall(r"\(|\)|[^\s()]+", piece)
            point = None
            index = 1
            while index < len(tokens):
                if tokens[index] == "RECT":
                    index = tokens.index(")", index) + 1
                    continue
                if tokens[index] != "(":
                    index += 1
                    continue
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                x = point[0] if values[0] == "*" else int(values[0]) / units
                y = point[1] if values[1] == "*" else int(values[1]) / units
                if point is not None and (x, y) != point:
                    segments.append((point, (x, y)))
                point = (x, y)
                index = close + 1
        wires[name] = segments
    return wires


def main():
    parser = argparse.ArgumentParser(description="draw a metal change's nets on a layout picture")
    parser.add_argument("layout", help="DEF of the changed layout")
    parser.add_argument("nets", help="file with one changed net a line")
    parser.add_argument("picture", help="layout picture of the whole die")
    parser.add_argument("output", help="picture to write")
    args = parser.parse_args()

    names = {line.strip() for line in open(args.nets) if line.strip()}
    try:
        wires = net_wires(args.layout, names)
    except (OSError, ValueError) as error:
        sys.exit(f"FAIL: {error}")
    missing = sorted(name for name in names if not wires.get(name) and not name.startswith("spare_"))
    drawn = sum(1 for segments in wires.values() if segments)
    if not drawn:
        sys.exit(f"FAIL: none of the {len(names)} nets has a wire in {args.layout}")

    height = int(subprocess.run(["identify", "-format", "%h", args.picture], check=True,
                                capture_output=True, text=True).stdout)

    def pixel(x, y):
        return (round(MARGIN_PIXELS + x / MICRONS_PER_PIXEL),
                round(height - MARGIN_PIXELS - y / MICRONS_PER_PIXEL))

    draw = []
    for segments in wires.values():
        for start, end in segments:
            (x0, y0), (x1, y1) = pixel(*start), pixel(*end)
            draw += ["-draw", f"line {x0},{y0} {x1},{y1}"]
    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "magenta", "-strokewidth", "3",
                    *draw, "-colors", "32", f"PNG8:{args.output}"], check=True)
    print(f"{drawn} of {len(names)} changed nets drawn on {args.output}"
          + (f"; no wire: {', '.join(missing)}" if missing else ""))


if __name__ == "__main__":
    main()
