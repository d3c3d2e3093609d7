#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# ir_drop.py : static IR drop of each rail from the sign-off run
# -----------------------------------------------------------------------------

import csv
import re
import sys
import tomllib
from pathlib import Path

RAILS = {"VDD": "power", "VSS": "ground"}

ir_dir = Path(sys.argv[1])
limits = tomllib.load(open(sys.argv[2], "rb"))
limit_pct = limits["limits"]["ir_drop_pct"]

# The supply is the run's own, from the power rail's solver log
log = (ir_dir / "VDD.log").read_text() if (ir_dir / "VDD.log").exists() else ""
supply = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log)
if not supply or float(supply.group(1)) <= 0:
    sys.exit(f"FAIL: {ir_dir}: no supply voltage in VDD.log")
volts = float(supply.group(1))

failures = 0
for rail, kind in RAILS.items():
    path = ir_dir / f"{rail}.voltage.csv"
    if not path.exists():
        print(f"FAIL: {rail}: {path} is missing")
        failures += 1
        continue
    pins = list(csv.DictReader(open(path)))
    if len(pins) < 10000:
        print(f"FAIL: {rail}: {len(pins)} pins in {path}, too few for this block")
        failures += 1
        continue

    # Drop is below the supply on the power rail and above 0 V on ground.
    if kind == "power":
        drops = [(volts - float(pin["Voltage"]), pin) for pin in pins]
    else:
        drops = [(float(pin["Voltage"]), pin) for pin in pins]
    worst, where = max(drops, key=lambda item: item[0])
    mean = sum(drop for drop, _ in drops) / len(drops)
    percent = 100.0 * worst / volts
    text = (f"{rail}: worst drop {1000 * worst:.1f} mV ({percent:.2f}% of {volts:.2f} V) at "
            f"{where['Instance']}/{where['Terminal']} ({float(where['X location']):.1f}, "
            f"{float(where['Y location']):.1f}), mean {1000 * mean:.1f} mV over {len(pins)} pins, "
            f"at most {limit_pct}%")
    if percent > limit_pct:
        print(f"FAIL: {text}")
        failures += 1
    else:
        print(f"ok:   {text}")

sys.exit(1 if failures else 0)
