#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_netlist_names.py : no instance shares a name with a net
# -----------------------------------------------------------------------------

import re
import sys

NAME = r"(\\\S+\s|[A-Za-z_][A-Za-z0-9_$.\[\]]*)"
DECLARATION = re.compile(r"\s*(wire|input|output)\s+(\[[^\]]*\]\s*)?" + NAME + r"\s*;")
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+" + NAME + r"\s*\(")

path = sys.argv[1]
nets = set()
instances = []
with open(path) as netlist:
    for line in netlist:
        declared = DECLARATION.match(line)
        if declared:
            nets.add(declared.group(3).strip())
            continue
        instance = INSTANCE.match(line)
        if instance and instance.group(1) != "module":
            instances.append(instance.group(2).strip())

if len(nets) < 1000 or len(instances) < 1000:
    sys.exit(f"FAIL: {path}: {len(nets)} nets and {len(instances)} instances read, too few for this block")

clashes = [name for name in instances if name in nets]
text = f"{len(instances)} instances and {len(nets)} nets, {len(clashes)} instances named as a net"
if clashes:
    print(f"FAIL: {text}: " + ", ".join(clashes[:8]))
    sys.exit(1)
print(f"ok:   {text}")
