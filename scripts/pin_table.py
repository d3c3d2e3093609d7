#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_table.py : signal pins of a routed DEF by edge
# -----------------------------------------------------------------------------

import sys

from layout_pins import PinError, read_def_pins

# Order along each edge, as in flow/rce_pin_order.tcl: west to east on the
# north and south edges, north to south on the west and east edges
EDGES = ("north", "south", "west", "east")

def_path, table_path = sys.argv[1], sys.argv[2]
try:
    units, die, pins = read_def_pins(def_path)
except (OSError, PinError) as error:
    sys.exit(f"FAIL: {error}")
die_left, die_bottom, die_right, die_top = die

rows = {edge: [] for edge in EDGES}
for pin in pins.values():
    if pin.use in ("POWER", "GROUND"):
        continue
    if len(pin.shapes) != 1:
        sys.exit(f"FAIL: {def_path}: pin {pin.name} has {len(pin.shapes)} shapes, not one")
    layer, left, bottom, right, top = next(iter(pin.shapes))
    touches = [edge for edge, on_edge in (("north", top == die_top), ("south", bottom == die_bottom),
                                          ("west", left == die_left), ("east", right == die_right)) if on_edge]
    if len(touches) != 1:
        sys.exit(f"FAIL: {def_path}: pin {pin.name} lies on {len(touches)} edges of the die")
    edge = touches[0]
    if edge in ("north", "south"):
        key = position = (left + right) / 2 - die_left
    else:
        position = (bottom + top) / 2 - die_bottom
        key = -position
    rows[edge].append((key, pin.name, layer, position / units, pin.direction))

if sum(len(edge_rows) for edge_rows in rows.values()) == 0:
    sys.exit(f"FAIL: {def_path}: no signal pin found")

with open(table_path, "w") as table:
    table.write(f"# pin order of {def_path}, positions in um from the die's west or south edge\n")
    table.write(f"{'port':<20} {'edge':<6} {'order':>5} {'layer':<5} {'position':>9} direction\n")
    for edge in EDGES:
        for order, (_, name, layer, position, direction) in enumerate(sorted(rows[edge]), 1):
            table.write(f"{name:<20} {edge:<6} {order:>5} {layer:<5} {position:>9.3f} {direction}\n")

counts = ", ".join(f"{edge} {len(rows[edge])}" for edge in EDGES)
print(f"ok:   {table_path}: {counts} signal pins")
