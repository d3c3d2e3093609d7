#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py : share of cells by threshold voltage in a DEF
# -----------------------------------------------------------------------------

import re
import sys

LIMIT_PCT = 35.0
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")

path = sys.argv[1]
counts = {"R": 0, "L": 0, "SL": 0}
macros = 0
in_components = False
declared = None
seen = 0

with open(path) as def_file:
    for line in def_file:
        if line.startswith("COMPONENTS"):
            in_components = True
            declared = int(line.split()[1])
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components or not line.lstrip().startswith("- "):
            continue
        seen += 1
        master = line.split()[2]
        if PHYSICAL.match(master):
            continue
        match = FLAVOUR.search(master)
        if match:
            counts[match.group(1)] += 1
        elif master.startswith("fakeram"):
            macros += 1
        else:
            sys.exit(f"FAIL: {path}: cell master {master} has no known threshold voltage")

if declared is None or seen != declared:
    sys.exit(f"FAIL: {path}: {seen} components read, {declared} declared")

cells = sum(counts.values())
if cells == 0:
    sys.exit(f"FAIL: {path}: no standard cell found")
shares = {flavour: 100.0 * count / cells for flavour, count in counts.items()}
text = (f"{cells} cells without taps, fill and decap: RVT {shares['R']:.1f}%, LVT {shares['L']:.1f}%, "
        f"SLVT {shares['SL']:.1f}% ({counts['SL']}), at most {LIMIT_PCT:.0f}% SLVT; {macros} SRAMs")
if shares["SL"] > LIMIT_PCT:
    print(f"FAIL: {text}")
    sys.exit(1)
print(f"ok:   {text}")
