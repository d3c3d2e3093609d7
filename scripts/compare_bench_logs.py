#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# compare_bench_logs.py : figures of one bench run in two simulators
# -----------------------------------------------------------------------------

import re
import sys

RUN_LINE = re.compile(
    r"^INFO run (?P<test>\S+) seed (?P<seed>\d+): (?P<cycles>\d+) cycles, (?P<responses>\d+) responses "
    r"\((?P<judged>\d+) judged, (?P<windows>\d+) in register windows\), (?P<packets>\d+) packets, "
    r"(?P<cases>\d+) cases, (?P<resets>\d+) resets$")
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")
READY_LINE = re.compile(r"^INFO cfg_in_ready rose in cycle (\d+) after reset$")


def read_figures(path):
    figures = {}
    problems = []
    readies = []
    run_lines = 0
    last = None
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            if line.startswith("- "):
                continue
            last = line
            match = RUN_LINE.match(line)
            if match:
                run_lines += 1
                figures.update(match.groupdict())
                continue
            match = FIGURE_LINE.match(line)
            if match:
                figures[match.group(1)] = match.group(2)
                continue
            match = READY_LINE.match(line)
            if match:
                readies.append(match.group(1))
    if run_lines != 1:
        problems.append(f"{run_lines} run lines, one expected")
    if last != "BENCH PASS":
        problems.append(f"last line is '{last}', not BENCH PASS")
    figures["ready_cycles"] = ",".join(readies) if readies else None
    return figures, problems


if len(sys.argv) != 5:
    sys.exit("usage: compare_bench_logs.py LABEL LOG LABEL LOG")

labels = (sys.argv[1], sys.argv[3])
paths = (sys.argv[2], sys.argv[4])
status = 0
sides = []
for label, path in zip(labels, paths):
    try:
        figures, problems = read_figures(path)
    except OSError as error:
        print(f"FAIL: {label}: {error}")
        sys.exit(1)
    for problem in problems:
        print(f"FAIL: {label}: {path}: {problem}")
        status = 1
    sides.append(figures)

names = sorted(set(sides[0]) | set(sides[1]))
width = max(len(name) for name in names)
print(f"{'figure':<{width}}  {labels[0]:>14}  {labels[1]:>14}")
for name in names:
    first = sides[0].get(name)
    second = sides[1].get(name)
    print(f"{name:<{width}}  {str(first):>14}  {str(second):>14}")
for name in names:
    first = sides[0].get(name)
    second = sides[1].get(name)
    if first is None or second is None:
        print(f"FAIL: {name} is missing from the {labels[0] if first is None else labels[1]} log")
        status = 1
    elif first != second:
        print(f"FAIL: {name} differs: {labels[0]} {first}, {labels[1]} {second}")
        status = 1

if status == 0:
    test = sides[0]["test"]
    seed = sides[0]["seed"]
    print(f"ok:   {test} seed {seed}: {len(names)} figures agree")
sys.exit(status)
