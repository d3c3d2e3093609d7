#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_budget.py : routing layers that each net of a metal change needs
# -----------------------------------------------------------------------------
"""Derive the layers of a metal change net by net, before it is routed.

Every pin of the library is on M1, so each net needs V1 and M2 to reach its
pins, and a tie cut takes the V1 and M2 stub of the moved input off its tie
net. A net runs north and south on M3 and east and west on M4 through the
standard-cell rows. The SRAMs block M1 to M4, so a net whose pins all lie
in the SRAM band with a column between them needs M5 and M6 over it; a
net with a pin in the port rows or the status band crosses the columns in
those rows instead. A net of the layout that keeps only one of its own
pins has no load left on its old wire, which must then be taken away
whole, so it needs every layer of that wire. Each net's layers in the
routed final drop are given beside.
"""

import argparse
import csv
import re
import sys


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places, macros = {}, []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", section):
        name = match.group(1).replace("\\", "")
        places[name] = (int(match.group(3)) / units, int(match.group(4)) / units)
        if match.group(2).startswith("fakeram"):
            macros.append(name)
    nets = {}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section, re.S | re.M):
        body = match.group(2)
        split = body.find("+ ROUTED")
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body if split < 0 else body[:split])
        route = "" if split < 0 else body[split:]
        layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d)\s+\d*\s*\([^)]*\)\s*\(", route))
        layers |= {f"V{via[0]}" for via in re.findall(r"\)\s+[Vv][Ii][Aa](\d)", route)}
        nets[match.group(1).replace("\\", "")] = ([(inst.replace("\\", ""), pin) for inst, pin in pins], layers)
    return places, macros, nets


def macro_boxes(lef_width, lef_height, places, macros):
    return [(places[name][0], places[name][1], places[name][0] + lef_width, places[name][1] + lef_height)
            for name in macros]


def order(layers):
    return sorted(layers, key=lambda name: int(name[1:]) + (0.5 if name[0] == "V" else 0))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed final drop")
    parser.add_argument("--room", required=True, help="free tracks at each spare cluster (CSV)")
    parser.add_argument("--sram", nargs=2, type=float, default=[16.72, 42.0], help="SRAM width and height (um)")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        places, macros, before = read_def(arguments.def_file)
        room = {row["cluster"]: row for row in csv.DictReader(line for line in open(arguments.room) if not line.startswith("#"))}
        lines = [line.rstrip("\n").split("\t") for line in open(arguments.patch) if line.strip() and not line.startswith("#")]
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    boxes = macro_boxes(*arguments.sram, places, macros)
    if len(boxes) != 8:
        print(f"FAIL: {len(boxes)} SRAMs in {arguments.def_file}, not 8")
        return 1
    band = (min(box[1] for box in boxes), max(box[3] for box in boxes))
    # Pins of each net after the patch
    pins_of = {name: set(pins) for name, (pins, _) in before.items()}
    owner = {pin: name for name, pins in pins_of.items() for pin in pins}
    new_nets = {fields[1] for fields in lines if fields[0] == "net"}
    touched = set(new_nets)
    for name in new_nets:
        pins_of[name] = set()
    for fields in lines:
        if fields[0] != "connect":
            continue
        pin, net = (fields[1], fields[2]), fields[3]
        if net not in pins_of:
            print(f"FAIL: the patch names net {net}, which is neither new nor in the layout")
            return 1
        if pin in owner:
            pins_of[owner[pin]].discard(pin)
            touched.add(owner[pin])
        pins_of[net].add(pin)
        owner[pin] = net
        touched.add(net)
    rows = []
    needed = set()
    for name in sorted(touched):
        kind = "new" if name in new_nets else ("tie" if name.startswith("spare_") else "layout")
        pins = [places[inst] for inst, _ in pins_of[name] if inst in places]
        clusters = sorted({inst.split("_")[1] + ("_" + inst.split("_")[2] if inst.split("_")[1][0] == "p" or
                                                  inst.split("_")[1] == "cfg" else "")
                           for inst, _ in pins_of[name] if inst.startswith("spare_")})
        clusters = [cluster for cluster in clusters if cluster in room]
        free = min((float(room[cluster]["M4_free"]) for cluster in clusters), default=None)
        old_layers = before.get(name, ([], set()))[1]
        dead = kind == "layout" and len(pins_of[name] & set(before[name][0])) < 2
        if len(pins) < 2:
            layers = {"V1", "M2"} | (old_layers if dead else set())
            needed |= layers
            rows.append([name, kind, len(pins), "", "", "", "", 0, "no", "yes" if dead else "no", " ".join(clusters),
                         "" if free is None else f"{free:.2f}", " ".join(order(old_layers)), " ".join(order(layers))])
            continue
        x0, x1 = min(p[0] for p in pins), max(p[0] for p in pins)
        y0, y1 = min(p[1] for p in pins), max(p[1] for p in pins)
        between = sum(1 for box in boxes if box[0] > x0 and box[2] < x1)
        in_band = all(band[0] < p[1] < band[1] for p in pins)
        over = between > 0 and in_band
        layers = {"V1", "M2", "V2", "M3", "V3", "M4"} | ({"V4", "M5", "V5", "M6"} if over else set())
        if dead:
            layers |= old_layers
        needed |= layers
        rows.append([name, kind, len(pins), f"{x0:.1f}", f"{y0:.1f}", f"{x1:.1f}", f"{y1:.1f}", between,
                     "yes" if over else "no", "yes" if dead else "no", " ".join(clusters),
                     "" if free is None else f"{free:.2f}",
                     " ".join(order(old_layers)), " ".join(order(layers))])
    with open(arguments.output, "w", newline="") as handle:
        handle.write("# layers that each net of the metal change needs, from its pins after the patch and the SRAM "
                     "columns between them, old_wire_dead where it keeps one pin of its own; clusters are the spare clusters "
                     "that it reaches and M4_free the fewest "
                     "free M4 tracks per gcell among them; final_drop_layers are those of its wire in the routed "
                     "final drop; generated by scripts/eco_budget.py, do not edit\n")
        writer = csv.writer(handle)
        writer.writerow(["net", "kind", "pins", "x0_um", "y0_um", "x1_um", "y1_um", "columns_between",
                         "over_sram", "old_wire_dead", "clusters", "M4_free", "final_drop_layers", "layers"])
        writer.writerows(rows)
    crossing = sum(1 for row in rows if row[8] == "yes")
    dead = [row[0] for row in rows if row[9] == "yes"]
    print(f"{len(rows)} nets, {crossing} must cross an SRAM column in the band, {len(dead)} lose their old wire "
          f"({' '.join(dead)}); budget {' '.join(order(needed))}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
