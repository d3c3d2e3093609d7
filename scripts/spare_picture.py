#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# spare_picture.py : spare clusters marked on a layout picture
# -----------------------------------------------------------------------------

import argparse
import csv
import subprocess
import sys

# The layout picture has 0.27 um to the pixel and a margin round the die.
MICRONS_PER_PIXEL = 0.27
MARGIN_PIXELS     = 11
PAD_UM            = 1.5


def main():
    parser = argparse.ArgumentParser(description="mark the spare clusters on a layout picture")
    parser.add_argument("table", help="spare table (CSV)")
    parser.add_argument("picture", help="layout picture of the whole die")
    parser.add_argument("output", help="picture to write")
    args = parser.parse_args()

    boxes = {}
    with open(args.table) as table:
        rows = csv.DictReader(line for line in table if not line.startswith("#"))
        for row in rows:
            x, y = float(row["x_um"]), float(row["y_um"])
            box = boxes.setdefault(row["cluster"], [x, y, x, y])
            box[0], box[1] = min(box[0], x), min(box[1], y)
            box[2], box[3] = max(box[2], x + 1.35), max(box[3], y + 0.27)
    if not boxes:
        sys.exit(f"FAIL: {args.table} lists no spare")

    height = int(subprocess.run(["identify", "-format", "%h", args.picture], check=True,
                                capture_output=True, text=True).stdout)

    def pixel(x, y):
        return (round(MARGIN_PIXELS + x / MICRONS_PER_PIXEL),
                round(height - MARGIN_PIXELS - y / MICRONS_PER_PIXEL))

    draw = []
    for x0, y0, x1, y1 in boxes.values():
        left, bottom = pixel(x0 - PAD_UM, y0 - PAD_UM)
        right, top = pixel(x1 + PAD_UM, y1 + PAD_UM)
        draw += ["-draw", f"rectangle {left},{top} {right},{bottom}"]

    subprocess.run(["convert", args.picture, "-fill", "none", "-stroke", "magenta", "-strokewidth", "2",
                    *draw, "-colors", "16", f"PNG8:{args.output}"], check=True)
    print(f"{len(boxes)} clusters marked on {args.output}")


if __name__ == "__main__":
    main()
