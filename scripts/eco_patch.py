#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_patch.py : functional patch mapped onto spare cells
# -----------------------------------------------------------------------------
"""Derive a metal change from a reference netlist.

The reference is the synthesized netlist of the changed RTL. Registers pair
with the routed netlist by instance name. A register whose next state or an
output whose function differs is changed; a register of the reference
missing from the layout is added. For each, the reference's logic is taken
back from the register to the nearest nets that the layout already has
(equal or complementary, found by simulation and proved by SAT), and the
gates in between are mapped onto the nearest unused spare cells of a kind
that gives the same function.
"""

import argparse
import csv
import fnmatch
import time
import gzip
import itertools
import math
import multiprocessing
import random
import re
import sys
from pathlib import Path

import numpy as np
from pysat.solvers import Cadical153

WORDS = 256
COMPARE = None
CELL_NUMBERS = itertools.count()
DEPTH = {}
ALTERNATIVES = {}
REWIRED = {}
REACH_UM = 50.0
REACH_STRONG_UM = 80.0
REACH_FLOP_UM = 25.0

# =============================================================================
# Liberty
# =============================================================================


def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        token = take()
        if token == "!":
            return ("not", parse_unary())
        if token == "(":
            node = parse_or()
            assert take() == ")"
            return postfix(node)
        if token in ("0", "1"):
            return ("const", int(token))
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text!r}")
    return tree


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            index = start
            while depth:
                brace = text.find("}", index)
                opening = text.find("{", index)
                if opening != -1 and opening < brace:
                    depth += 1
                    index = opening + 1
                else:
                    depth -= 1
                    index = brace + 1
            body = text[start:index]
            sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|statetable)\s*\(", body))
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?([A-Za-z0-9_\[\]]+)\"?\s*\)\s*\{", body):
                pin_start = pin.end()
                depth = 1
                index = pin_start
                while depth:
                    brace = body.find("}", index)
                    opening = body.find("{", index)
                    if opening != -1 and opening < brace:
                        depth += 1
                        index = opening + 1
                    else:
                        depth -= 1
                        index = brace + 1
                pin_body = body[pin_start:index]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\n\s*function\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            bus_pins = re.finditer(r"\n\s*bus\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{[^}]*?direction\s*:\s*(\w+)", body)
            for bus in bus_pins:
                pins[bus.group(1)] = (bus.group(2), None)
            if any(direction == "output" and function is None for direction, function in pins.values()):
                sequential = True
            cells[name] = {"pins": pins, "sequential": sequential}
    return cells


def pin_direction(cells, master, pin):
    return cells[master]["pins"].get(pin.split("[")[0], ("input", None))[0]


# =============================================================================
# Netlists
# =============================================================================


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.aliases = {}
        self.read(path, cells)

    def read(self, path, cells):
        text = Path(path).read_text()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
        statements = re.findall(r"(?:\\\S+\s|[^;\\])+;", body)
        for statement in statements:
            statement = statement.strip()
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                declaration = re.match(r"(\w+)\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*);", statement, re.S)
                names = [name.strip() for name in declaration.group(5).split(",")]
                for name in names:
                    name = name.lstrip("\\").strip()
                    if declaration.group(2):
                        high, low = int(declaration.group(3)), int(declaration.group(4))
                        bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                    else:
                        bits = [name]
                    if keyword == "input":
                        self.inputs += bits
                    elif keyword == "output":
                        self.outputs += bits
                continue
            if keyword == "assign":
                match = re.match(r"assign\s+(.+?)\s*=\s*(.+?)\s*;", statement, re.S)
                self.aliases[self.net_name(match.group(1))] = self.net_name(match.group(2))
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;", statement, re.S)
            if not match:
                raise ValueError(f"{path}: unparsed statement {statement[:80]!r}")
            master, name, connections = match.group(1), match.group(2).lstrip("\\"), match.group(3)
            if master not in cells:
                raise ValueError(f"{path}: cell {master} of {name} has no Liberty")
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", connections):
                net = net.strip()
                if not net:
                    continue
                if net.startswith("{"):
                    bits = [self.net_name(bit) for bit in re.findall(r"\\\S+\s|[^,{}\s]+", net[1:-1])]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                    continue
                part = re.fullmatch(r"([^\[\s]+)\[(\d+):(\d+)\]", net)
                if part:
                    high, low = int(part.group(2)), int(part.group(3))
                    for index, bit in enumerate(range(low, high + 1) if high >= low else range(low, high - 1, -1)):
                        pins[f"{pin}[{index}]"] = f"{part.group(1)}[{bit}]"
                    continue
                pins[pin] = self.net_name(net)
            self.instances[name] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].strip()
        constant = re.fullmatch(r"\d*'b([01])", text)
        if constant:
            return "1'b" + constant.group(1)
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def link(self, cells):
        for name, (master, pins) in self.instances.items():
            for pin, net in list(pins.items()):
                net = self.resolve(net)
                pins[pin] = net
                direction = pin_direction(cells, master, pin)
                if direction == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


# =============================================================================
# Functions, simulation and SAT
# =============================================================================


def evaluate(tree, values, ones):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return ones if tree[1] else np.zeros_like(ones)
    if kind == "not":
        return ~evaluate(tree[1], values, ones)
    left = evaluate(tree[1], values, ones)
    right = evaluate(tree[2], values, ones)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Model:
    """Both netlists over shared sources: inputs, register states and
    macro outputs, with scan_en and test_mode held at 0."""

    def __init__(self, cells, held):
        self.cells = cells
        self.held = held
        self.trees = {}
        self.solver = Cadical153()
        self.variables = 0
        self.source_variable = {}
        self.source_value = {}
        self.rng = np.random.default_rng(1)
        self.ones = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
        self.true = self.new_variable()
        self.solver.add_clause([self.true])

    def new_variable(self):
        self.variables += 1
        return self.variables

    def tree(self, master, pin):
        key = (master, pin)
        if key not in self.trees:
            function = self.cells[master]["pins"][pin][1]
            if function is None:
                raise ValueError(f"{master}/{pin} has no function")
            self.trees[key] = parse_expression(function)
        return self.trees[key]

    def source(self, key):
        if key not in self.source_variable:
            if key in self.held:
                variable = self.true if self.held[key] else -self.true
                value = self.ones if self.held[key] else np.zeros(WORDS, np.uint64)
            else:
                variable = self.new_variable()
                value = self.rng.integers(0, 2**63, WORDS, dtype=np.uint64) * np.uint64(2) \
                    + self.rng.integers(0, 2, WORDS, dtype=np.uint64)
            self.source_variable[key] = variable
            self.source_value[key] = value
        return self.source_variable[key], self.source_value[key]

    def encode(self, tree, literals):
        kind = tree[0]
        if kind == "pin":
            return literals[tree[1]]
        if kind == "const":
            return self.true if tree[1] else -self.true
        if kind == "not":
            return -self.encode(tree[1], literals)
        left = self.encode(tree[1], literals)
        right = self.encode(tree[2], literals)
        out = self.new_variable()
        add = self.solver.add_clause
        if kind == "and":
            add([-out, left]); add([-out, right]); add([out, -left, -right])
        elif kind == "or":
            add([out, -left]); add([out, -right]); add([-out, left, right])
        else:
            add([-out, left, right]); add([-out, -left, -right])
            add([out, -left, right]); add([out, left, -right])
        return out

    def differ(self, first, second, budget=200000):
        """True where two literals can differ, False where proved equal."""
        miter = self.new_variable()
        add = self.solver.add_clause
        add([-miter, first, second]); add([-miter, -first, -second])
        add([miter, -first, second]); add([miter, first, -second])
        self.solver.conf_budget(budget)
        result = self.solver.solve_limited(assumptions=[miter])
        if result is None:
            raise RuntimeError("SAT budget spent: the comparison is undecided")
        return result


class Design:
    """One netlist's literal and simulated value for each net."""

    def __init__(self, netlist, model, prefix):
        self.netlist = netlist
        self.model = model
        self.prefix = prefix
        self.literal = {}
        self.value = {}
        self.source_of = {}
        self.steps = []
        self.build()

    def sequential(self, name):
        return self.model.cells[self.netlist.instances[name][0]]["sequential"]

    def register_state(self, name):
        return ("state", name)

    def build(self):
        netlist, model, cells = self.netlist, self.model, self.model.cells
        for net in ("1'b0", "1'b1"):
            self.literal[net] = model.true if net.endswith("1") else -model.true
            self.value[net] = model.ones if net.endswith("1") else np.zeros(WORDS, np.uint64)
        for net in netlist.inputs:
            self.literal[net], self.value[net] = model.source(("input", net))
            self.source_of[net] = (("input", net), False)
        for name, (master, pins) in netlist.instances.items():
            if not cells[master]["sequential"]:
                continue
            for pin, net in pins.items():
                direction, function = cells[master]["pins"].get(pin.split("[")[0], ("input", None))
                if direction != "output":
                    continue
                if function and re.fullmatch(r"\(?IQN\)?", function.strip()):
                    variable, value = model.source(("state", name))
                    self.literal[net], self.value[net] = -variable, ~value
                    self.source_of[net] = (("state", name), True)
                elif function and re.fullmatch(r"\(?IQ\)?", function.strip()):
                    variable, value = model.source(("state", name))
                    self.literal[net], self.value[net] = variable, value
                    self.source_of[net] = (("state", name), False)
                else:
                    self.literal[net], self.value[net] = model.source(("pin", name, pin))
                    self.source_of[net] = (("pin", name, pin), False)
        order = self.order()
        for name in order:
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                direction = pin_direction(cells, master, pin)
                if direction != "output":
                    continue
                tree = model.tree(master, pin)
                inputs = {p: self.input_literal(n) for p, n in pins.items()
                          if pin_direction(cells, master, p) != "output"}
                values = {p: self.input_value(n) for p, n in pins.items()
                          if pin_direction(cells, master, p) != "output"}
                for missing in self.pins_of(tree):
                    if missing not in inputs:
                        raise ValueError(f"{name} ({master}) has pin {missing} unconnected")
                self.literal[net] = model.encode(tree, inputs)
                self.value[net] = evaluate(tree, values, model.ones)
                self.steps.append((net, tree, {p: n for p, n in pins.items() if pin_direction(cells, master, p) != "output"}))

    def simulate(self, source_values, width):
        """Values of every net for other source values (key -> array)."""
        ones = np.full(width, np.uint64(0xFFFFFFFFFFFFFFFF))
        values = {"1'b0": np.zeros(width, np.uint64), "1'b1": ones}
        for net, (key, inverted) in self.source_of.items():
            value = source_values[key]
            values[net] = ~value if inverted else value
        for net, tree, pins in self.steps:
            values[net] = evaluate(tree, {pin: values[other] for pin, other in pins.items()}, ones)
        return values

    def pins_of(self, tree):
        if tree[0] == "pin":
            return {tree[1]}
        if tree[0] == "const":
            return set()
        return set().union(*(self.pins_of(child) for child in tree[1:]))

    def input_literal(self, net):
        if net not in self.literal:
            raise ValueError(f"{self.netlist.path}: net {net} has no driver")
        return self.literal[net]

    def input_value(self, net):
        return self.value[net]

    def order(self):
        netlist, cells = self.netlist, self.model.cells
        combinational = [name for name, (master, _) in netlist.instances.items()
                         if not cells[master]["sequential"] and self.has_output(master)]
        ready = set(self.literal)
        ready |= {net for net in netlist.inputs}
        for name, (master, pins) in netlist.instances.items():
            if cells[master]["sequential"]:
                ready |= {net for pin, net in pins.items() if pin_direction(cells, master, pin) == "output"}
        waiting = {}
        count = {}
        queue = []
        for name in combinational:
            master, pins = netlist.instances[name]
            needed = {net for pin, net in pins.items()
                      if pin_direction(cells, master, pin) != "output" and net not in ready}
            count[name] = len(needed)
            for net in needed:
                waiting.setdefault(net, []).append(name)
            if not needed:
                queue.append(name)
        order = []
        while queue:
            name = queue.pop()
            order.append(name)
            master, pins = netlist.instances[name]
            for pin, net in pins.items():
                if pin_direction(cells, master, pin) == "output":
                    for other in waiting.pop(net, []):
                        count[other] -= 1
                        if count[other] == 0:
                            queue.append(other)
        if len(order) != len(combinational):
            stuck = [name for name in combinational if count[name] > 0][:5]
            raise ValueError(f"{netlist.path}: loop or undriven input at {stuck}")
        return order

    def has_output(self, master):
        return any(direction == "output" for direction, _ in self.model.cells[master]["pins"].values())


def signature(value):
    return value.tobytes()


# =============================================================================
# Spare kinds
# =============================================================================

KIND_OF_MASTER = {
    "INVx2": "inv", "BUFx2": "buf", "NAND2x1": "nand2", "NOR2x1": "nor2", "NAND3x1": "nand3",
    "NOR3x1": "nor3", "AND4x1": "and4", "OR4x1": "or4", "AND2x2": "and2", "OR2x2": "or2",
    "AOI21x1": "aoi21", "OAI21x1": "oai21", "AOI22x1": "aoi22", "OAI22x1": "oai22",
    "XOR2x2": "xor2", "XNOR2x2": "xnor2", "AO22x1": "mux", "SDFHx1": "dff",
}


KIND_ORDER = ["inv", "buf", "nand2", "nor2", "and2", "or2", "nand3", "nor3", "aoi21", "oai21",
              "xor2", "xnor2", "aoi22", "oai22", "mux", "and4", "or4"]


def truth_table(tree, pins, assignment, width):
    """Truth table of a cell whose pins are wired to function inputs (index)
    or constants (-1 low, -2 high), over width inputs."""
    table = 0
    for row in range(1 << width):
        values = {}
        for pin, source in zip(pins, assignment):
            if source == -1:
                values[pin] = 0
            elif source == -2:
                values[pin] = 1
            else:
                values[pin] = (row >> source) & 1
        if evaluate_bits(tree, values):
            table |= 1 << row
    return table


def evaluate_bits(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate_bits(tree[1], values)
    left = evaluate_bits(tree[1], values)
    right = evaluate_bits(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Library:
    def __init__(self, model, masters):
        self.kinds = {}
        for master in masters:
            kind = KIND_OF_MASTER.get(master.split("_ASAP7")[0])
            if kind in (None, "dff") or kind in self.kinds:
                continue
            cell = model.cells[master]
            output = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output"][0]
            inputs = sorted(pin for pin, (direction, _) in cell["pins"].items() if direction == "input")
            self.kinds[kind] = (master, output, inputs, model.tree(master, output))
        self.cache = {}

    def inner_tables(self, size):
        """Every table that one spare gives over size inputs, with the
        first kind and pin wiring that gives it."""
        key = ("inner", size)
        if key not in self.cache:
            tables = {}
            for kind in KIND_ORDER:
                if kind not in self.kinds:
                    continue
                master, output, pins, tree = self.kinds[kind]
                if len(pins) < size:
                    continue
                for assignment in itertools.product(list(range(size)) + [-1], repeat=len(pins)):
                    if set(range(size)) - set(assignment):
                        continue
                    table = truth_table(tree, pins, assignment, size)
                    if table not in tables:
                        tables[table] = (kind, dict(zip(pins, assignment)), output)
            self.cache[key] = tables
        return self.cache[key]

    def match(self, table, width):
        """Cheapest kind that gives the table, each pin on an input or held low."""
        return self.inner_tables(width).get(table)


# =============================================================================
# Patch
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="netlist of the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--spares", required=True, help="spare table (CSV)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--patch", help="patch file to write")
    parser.add_argument("--verify", help="patch file to prove instead of deriving one")
    parser.add_argument("--prefix", default="eco1")
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--chains", help="scan chains of the layout; the new registers join them")
    parser.add_argument("--chains-out", help="scan chains with the new registers")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that only the layout drives (patterns)")
    arguments = parser.parse_args()
    if not arguments.patch and not arguments.verify:
        parser.error("give --patch or --verify")

    cells = read_liberty(arguments.liberty)
    reference = Netlist(arguments.reference, cells)
    routed = Netlist(arguments.routed, cells)
    reference.link(cells)
    routed.link(cells)
    held = {("input", "scan_en"): 0, ("input", "test_mode"): 0}
    model = Model(cells, held)
    new = Design(reference, model, "reference")
    old = Design(routed, model, "routed")
    report = []

    def say(line):
        report.append(line)
        print(line)

    say(f"reference {arguments.reference}: {len(reference.instances)} cells")
    print(f"models built in {time.process_time():.0f} s")
    say(f"routed {arguments.routed}: {len(routed.instances)} cells")

    # Registers and outputs
    def registers(netlist):
        found = {}
        for name, (master, pins) in netlist.instances.items():
            if cells[master]["sequential"] and "D" in pins and master.startswith(("DFF", "SDF")):
                found[name] = pins["D"]
        return found

    new_registers = registers(reference)
    old_registers = registers(routed)
    spare_registers = {name for name in old_registers if name.startswith("spare_")}
    added = sorted(set(new_registers) - set(old_registers))
    removed = sorted(set(old_registers) - set(new_registers) - spare_registers)
    global COMPARE
    COMPARE = (model, new, old, new_registers, old_registers)
    common = sorted(set(new_registers) & set(old_registers))
    slices = [common[index::arguments.threads] for index in range(arguments.threads)]
    with multiprocessing.get_context("fork").Pool(arguments.threads) as pool:
        results = pool.map(compare_registers, slices)
    changed = sorted(name for result in results for name in result[0])
    undecided = sorted(name for result in results for name in result[1])
    outputs_changed = []
    for port in reference.outputs:
        if any(fnmatch.fnmatchcase(port, pattern) for pattern in arguments.inserted):
            continue
        net_new, net_old = reference.resolve(port), routed.resolve(port)
        if net_new not in new.literal or net_old not in old.literal:
            continue
        if model.differ(new.literal[net_new], old.literal[net_old]):
            outputs_changed.append(port)
    print(f"registers compared in {time.process_time():.0f} s")
    say(f"registers: {len(new_registers)} in the reference, {len(old_registers) - len(spare_registers)} in the layout"
        f" (and {len(spare_registers)} spare)")
    for name in added:
        say(f"added register {name}")
    for name in removed:
        say(f"removed register {name}")
    for name in changed:
        say(f"changed register {name}")
    for port in outputs_changed:
        say(f"changed output {port}")
    if undecided:
        for name in undecided:
            say(f"UNDECIDED register {name}")
        raise SystemExit("comparison undecided")
    if removed or outputs_changed:
        raise SystemExit("the patch maps only added and changed registers")

    # A given patch is only proved
    if arguments.verify:
        lines, register_of_spare = read_patch(arguments.verify)
        failed = prove_patch(lines, register_of_spare, cells, model, new, new_registers, routed, added + changed, say)
        Path(arguments.report).write_text("\n".join(report) + "\n")
        if failed:
            raise SystemExit(f"{failed} registers differ after the patch")
        return

    # Existing nets by signature, both polarities
    existing = {}
    for net, value in old.value.items():
        if net.startswith("1'b") or net.startswith("spare_"):
            continue
        existing.setdefault(signature(value), []).append((net, False))
        existing.setdefault(signature(~value), []).append((net, True))

    def preference(entry):
        net, inverted = entry
        driver = routed.driver.get(net)
        return (inverted, driver is None, net)

    cut = {}

    def find_existing(net):
        if net in cut:
            return cut[net]
        found = None
        others = []
        tried = 0
        for candidate, inverted in sorted(existing.get(signature(new.value[net]), []), key=preference):
            if found and (inverted != found[1] or tried >= 64):
                continue
            tried += 1 if found else 0
            literal = -old.literal[candidate] if inverted else old.literal[candidate]
            if not model.differ(new.literal[net], literal):
                if found:
                    others.append(candidate)
                else:
                    found = (candidate, inverted)
        if found:
            ALTERNATIVES[found[0]] = [found[0]] + others
        cut[net] = found
        return found

    library = Library(model, sorted({cell for cell in spare_cells(arguments.spares)}))
    DEPTH.update(logic_depth(routed, cells))
    cells_out = []

    # Added registers: the reference's logic from existing nets to the data
    flop_output = {}
    for name in added:
        master, pins = reference.instances[name]
        clock = reference.resolve(pins.get("CLK", ""))
        if clock != "clk":
            raise SystemExit(f"added register {name} is clocked by {clock}, not the free-running clock")
        outputs = {pin: net for pin, net in pins.items() if pin_direction(cells, master, pin) == "output"}
        if set(outputs) != {"QN"}:
            raise SystemExit(f"added register {name} ({master}) drives {sorted(outputs)}, a spare flip-flop has QN alone")
        flop_output[outputs["QN"]] = name

    built = {}

    def signal_of(net):
        """The patch's signal for a reference net: a layout net, an added
        register's output or a new cell's output."""
        if net.startswith("1'b"):
            return ("const", int(net[-1]))
        if net in flop_output:
            return ("flop", flop_output[net])
        found = find_existing(net)
        if found and not found[1]:
            return ("layout", found[0])
        if net in built:
            return built[net]
        if found:
            signal = new_cells(map_function(library, 0b01, [("layout", found[0])]), "invert " + found[0])
            built[net] = signal
            return signal
        driver = reference.driver.get(net)
        if driver is None or cells[reference.instances[driver[0]][0]]["sequential"]:
            raise SystemExit(f"reference net {net} has no equal in the layout and no gate to build it from")
        instance, output_pin = driver
        master, pins = reference.instances[instance]
        tree = model.tree(master, output_pin)
        sources = []
        pin_source = {}
        for pin in sorted(p for p in pins if p != output_pin):
            signal = signal_of(pins[pin])
            if signal[0] == "const":
                pin_source[pin] = ("const", signal[1])
                continue
            if signal not in sources:
                sources.append(signal)
            pin_source[pin] = ("input", sources.index(signal))
        table = table_of(tree, pin_source, len(sources))
        signal = new_cells(map_function(library, table, sources), f"{instance} ({master.split('_ASAP7')[0]})")
        built[net] = signal
        return signal

    def new_cells(mapped, origin):
        cells_list, output = mapped
        for cell in cells_list:
            cell["origin"] = origin
            cells_out.append(cell)
        return output

    # An added register's logic is taken whole as one function of the nets
    # where it meets the layout, and built again from spares pair by pair,
    # nearest inputs first, so that terms from one place are joined there
    # and one wire leaves it. Logic too wide for that is copied gate by gate.
    places = read_places(arguments.def_file)

    def anchor(signal):
        if signal[0] == "layout":
            driver = routed.driver.get(signal[1])
            return places.get(driver[0]) if driver else None
        if signal[0] == "flop":
            data = reference.instances[signal[1]][1]["D"]
            found = find_existing(data)
            return anchor(("layout", found[0])) if found else None
        return None

    def cone_function(net):
        inputs, order, seen = [], [], set()

        def visit(current):
            if current in seen:
                return
            seen.add(current)
            if current.startswith("1'b") or current in flop_output:
                return
            found = find_existing(current)
            if found:
                return
            driver = reference.driver.get(current)
            if driver is None or cells[reference.instances[driver[0]][0]]["sequential"]:
                raise SystemExit(f"reference net {current} has no equal in the layout and no gate to build it from")
            master, pins = reference.instances[driver[0]]
            for pin, other in pins.items():
                if pin_direction(cells, master, pin) != "output":
                    visit(other)
            order.append(driver)

        visit(net)
        leaves = sorted(current for current in seen if not current.startswith("1'b")
                        and (current in flop_output or find_existing(current)))
        if len(leaves) > 14:
            return None
        rows = 1 << len(leaves)
        index = np.arange(rows, dtype=np.uint64)
        values = {"1'b0": np.zeros(rows, bool), "1'b1": np.ones(rows, bool)}
        sources = []
        for position, leaf in enumerate(leaves):
            column = ((index >> np.uint64(position)) & np.uint64(1)).astype(bool)
            if leaf in flop_output:
                sources.append(("flop", flop_output[leaf]))
                values[leaf] = column
            else:
                name, inverted = find_existing(leaf)
                sources.append(("layout", name))
                values[leaf] = ~column if inverted else column
        for instance, pin in order:
            master, pins = reference.instances[instance]
            tree = model.tree(master, pin)
            inputs_of_gate = {p: values[n] for p, n in pins.items() if pin_direction(cells, master, p) != "output"}
            values[pins[pin]] = evaluate_bool(tree, inputs_of_gate)
        table = int(sum(int(bit) << row for row, bit in enumerate(values[net])))
        return table, sources

    def build_local(net, origin):
        collapsed = cone_function(net)
        if collapsed is None:
            return None
        table, sources = collapsed
        table, sources = reduce_support(table, sources)
        points = [anchor(source) for source in sources]
        while True:
            if len(sources) <= 4:
                mapped = map_function(library, table, sources)
                if len(mapped[0]) <= 2:
                    return new_cells(mapped, origin)
            step = join_nearest(library, table, sources, points)
            if step is None:
                return new_cells(map_function(library, table, sources), origin) if len(sources) <= 4 else None
            subset, inner, table = step
            kind, assignment, output = inner
            pins = {pin: (sources[subset[index]] if index >= 0 else ("const", 0)) for pin, index in assignment.items()}
            identifier = ("cell", f"c{next(CELL_NUMBERS)}")
            DEPTH[identifier] = 1 + max(signal_depth(sources[index]) for index in subset)
            cells_out.append({"id": identifier, "kind": kind, "pins": pins, "out_pin": output, "origin": origin})
            joined = [points[index] for index in subset if points[index]]
            rest = [index for index in range(len(sources)) if index not in subset]
            sources = [sources[index] for index in rest] + [identifier]
            points = [points[index] for index in rest] + [weighted([(point, 1) for point in joined]) if joined else None]

    flops = []
    for name in added:
        master, pins = reference.instances[name]
        source = None
        if not (pins["D"] in flop_output or find_existing(pins["D"])):
            source = build_local(pins["D"], f"{name.split('$')[0]} (whole)")
        flops.append({"register": name, "source": source or signal_of(pins["D"])})

    # Changed registers: the new data from the old and at most two more
    # signals, where the layout has them, else from the reference's logic
    changed_data = {}
    for name in changed:
        data_old = old_registers[name]
        target = new.literal[new_registers[name]]
        pool = []
        stack, seen = [new_registers[name]], set()
        while stack:
            net = stack.pop()
            if net in seen or net.startswith("1'b") or net in flop_output:
                continue
            seen.add(net)
            found = find_existing(net)
            if found:
                pool.append(found[0])
                continue
            driver = reference.driver.get(net)
            if driver and not cells[reference.instances[driver[0]][0]]["sequential"]:
                stack += [other for pin, other in reference.instances[driver[0]][1].items()
                          if pin_direction(cells, reference.instances[driver[0]][0], pin) != "output"]
        rectified = rectify(model, new, old, routed, target, data_old, [output for output in flop_output],
                            flop_output, new_registers[name], say, sorted(set(pool)), cells,
                            lambda net, register=name: driver_distance(routed, places, net, register))
        if rectified:
            table, sources, where = rectified
            if where:
                REWIRED[name] = where
            table, sources = reduce_support(table, sources)
            changed_data[name] = new_cells(map_function(library, table, sources), f"{name} from its old data")
        else:
            say(f"  {name}: no small patch on its old data, the reference's logic is copied")
            changed_data[name] = signal_of(new_registers[name])

    say(f"patch: {len(cells_out)} gates on spares, {len(added)} added registers, {len(changed)} registers rewired")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    place_and_write(arguments, report, say, cells, model, new, new_registers, old_registers, routed, added, changed,
                    flops, cells_out, changed_data, library)


def compare_registers(names):
    """Registers whose next state differs, and those left undecided."""
    model, new, old, new_registers, old_registers = COMPARE
    changed, undecided = [], []
    for name in names:
        if signature(new.value[new_registers[name]]) != signature(old.value[old_registers[name]]):
            changed.append(name)
            continue
        try:
            if model.differ(new.literal[new_registers[name]], old.literal[old_registers[name]]):
                changed.append(name)
        except RuntimeError:
            undecided.append(name)
    return changed, undecided


def spare_cells(path):
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    return {row["cell"] for row in csv.DictReader(rows)}


def reduce_support(table, sources):
    """Drop the inputs that a table does not depend on."""
    index = 0
    while index < len(sources):
        width = len(sources)
        depends = any(((table >> row) & 1) != ((table >> (row ^ (1 << index))) & 1) for row in range(1 << width))
        if depends:
            index += 1
            continue
        reduced = 0
        for row in range(1 << (width - 1)):
            low = row & ((1 << index) - 1)
            full = low | ((row >> index) << (index + 1))
            if (table >> full) & 1:
                reduced |= 1 << row
        table = reduced
        sources = sources[:index] + sources[index + 1:]
    return table, sources


def table_of(tree, pin_source, width):
    table = 0
    for row in range(1 << width):
        values = {}
        for pin, source in pin_source.items():
            values[pin] = source[1] if source[0] == "const" else (row >> source[1]) & 1
        if evaluate_bits(tree, values):
            table |= 1 << row
    return table


# =============================================================================
# Rectification on a register's old data
# =============================================================================


def witnesses(model, first, second, count):
    """Source values under which two literals differ, as bit vectors."""
    miter = model.new_variable()
    add = model.solver.add_clause
    add([-miter, first, second]); add([-miter, -first, -second])
    add([miter, -first, second]); add([miter, first, -second])
    keys = [key for key in model.source_variable if key not in model.held]
    rng = random.Random(11)
    found = []
    for _ in range(count):
        sample = rng.sample(keys, min(40, len(keys)))
        assumptions = [miter] + [model.source_variable[key] * rng.choice((1, -1)) for key in sample]
        model.solver.conf_budget(20000)
        result = model.solver.solve_limited(assumptions=assumptions)
        if not result:
            model.solver.conf_budget(200000)
            result = model.solver.solve_limited(assumptions=[miter])
            if not result:
                break
        truth = set(literal for literal in model.solver.get_model() if literal > 0)
        found.append({key: int(model.source_variable[key] in truth) for key in keys})
    return found


def pack(rows, keys, held):
    words = max(1, (len(rows) + 63) // 64)
    values = {}
    for key in keys:
        bits = np.zeros(words, np.uint64)
        for index, row in enumerate(rows):
            if row[key]:
                bits[index // 64] |= np.uint64(1) << np.uint64(index % 64)
        values[key] = bits
    for key, level in held.items():
        values[key] = np.full(words, np.uint64(0xFFFFFFFFFFFFFFFF)) if level else np.zeros(words, np.uint64)
    return values


def inverter_input(routed, cells, net):
    """Input net of the inverter that drives net, if an inverter does."""
    driver = routed.driver.get(net)
    if not driver:
        return None
    master, pins = routed.instances[driver[0]]
    function = cells[master]["pins"].get(driver[1], (None, None))[1]
    inputs = [pin for pin in pins if pin_direction(cells, master, pin) != "output"]
    if function is None or len(inputs) != 1:
        return None
    if re.sub(r"[\s()]", "", function) != f"!{inputs[0]}":
        return None
    return pins[inputs[0]]


def driver_distance(routed, places, net, register):
    """Manhattan distance from the driver of a net to a register."""
    driver = routed.driver.get(net)
    if not driver or driver[0] not in places or register not in places:
        return float("inf")
    return abs(places[driver[0]][0] - places[register][0]) + abs(places[driver[0]][1] - places[register][1])


def rectify(model, new, old, routed, target, data_old, flop_nets, flop_output, data_new, say, pool, cells, distance):
    """Find g and signals with new data = g(old data, [added register], c),
    c a net of the layout, proved by SAT. Where an inverter drives the old
    data, its input is tried first, so that the late signal passes one new
    cell in place of that inverter."""
    rows = witnesses(model, target, old.literal[data_old], 64)
    if not rows:
        return None
    keys = [key for key in model.source_variable if key not in model.held]
    extra = pack(rows, keys, model.held)
    width = len(next(iter(extra.values())))
    values_old = old.simulate(extra, width)
    values_new = new.simulate(extra, width)
    last = np.uint64((1 << (len(rows) % 64)) - 1) if len(rows) % 64 else np.uint64(0xFFFFFFFFFFFFFFFF)
    extra_mask = np.full(width, np.uint64(0xFFFFFFFFFFFFFFFF))
    extra_mask[-1] = last

    def joined(random_part, extra_part):
        return np.concatenate([random_part, extra_part & extra_mask])

    f = joined(new.value[data_new], values_new[data_new])
    valid = np.concatenate([np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF)), extra_mask])
    flops = [(name, joined(new.value[net], values_new[net])) for net, name in flop_output.items()]
    def column(net):
        return joined(old.value[net], values_old[net])

    # An input behind the old data can take the change where the gates'
    # functions let one input carry it. The old data's late path then
    # passes no new cell and no new wire. The nets from that pin to the old
    # data are never read by the new cells, which would close a loop.
    for gate, pin, path in cone_pins(routed, cells, data_old):
        master, connections = routed.instances[gate]
        net = connections[pin]
        nets = {value for stage, _, _ in path for other, value in routed.instances[stage][1].items()
                if pin_direction(cells, routed.instances[stage][0], other) != "output"}
        if any(value not in old.value or value not in old.literal for value in nets) or net.startswith("1'b"):
            continue
        columns = {other: column(value) for other, value in connections.items()
                   if pin_direction(cells, master, other) != "output"}
        ends = []
        for forced in (np.zeros_like(f), ~np.zeros_like(f)):
            values = dict(columns)
            values[pin] = forced
            ends.append(follow(model, routed, path, values, column, f))
        observable = (ends[0] ^ ends[1]) & valid
        if np.any((f ^ ends[0]) & valid & ~observable):
            continue
        required = f ^ ends[0]

        def compose(literal, path=path):
            return follow_literal(model, routed, cells, old, path, literal)
        downstream = {routed.instances[stage][1][output] for stage, output, _ in path}
        found = rectify_from(model, old, routed, target, net, False, data_old, required, observable, joined,
                             values_old, flops, flop_output, new, say, pool, distance, compose, downstream)
        if found:
            say(f"  rectified at {gate}/{pin}, the input of {master} that carries the change")
            return found + ((gate, pin),)
    source = inverter_input(routed, cells, data_old)
    starts = ([(source, True)] if source in old.value and source in old.literal else []) + [(data_old, False)]
    for start, inverted in starts:
        found = rectify_from(model, old, routed, target, start, inverted, data_old, f, valid, joined, values_old,
                             flops, flop_output, new, say, pool, distance)
        if found:
            return found + (None,)
    return None


def cone_pins(routed, cells, data_old):
    """Input pins of the first gate of more than one input behind the old
    data, reached through inverters and buffers of one load, each with the
    gates from there to the old data and the pin by which each reads the
    one before."""
    if len(routed.loads.get(data_old, [])) != 1:
        return []
    net, path = data_old, []
    for _ in range(3):
        driver = routed.driver.get(net)
        if not driver:
            return []
        gate, output = driver
        master, connections = routed.instances[gate]
        if cells[master]["sequential"] or cells[master]["pins"].get(output, (None, None))[1] is None:
            return []
        inputs = [pin for pin in connections if pin_direction(cells, master, pin) != "output"]
        if len(inputs) > 1:
            return [(gate, pin, [(gate, output, pin)] + path) for pin in inputs]
        if not inputs:
            return []
        path = [(gate, output, inputs[0])] + path
        net = connections[inputs[0]]
        if len(routed.loads.get(net, [])) != 1:
            return []
    return []


def follow(model, routed, path, values, column, like):
    """Values of the old data from the first gate's input values; the other
    inputs along the path take their own nets' values."""
    current = None
    for index, (gate, output, pin) in enumerate(path):
        master, connections = routed.instances[gate]
        if index:
            values = {other: column(net) for other, net in connections.items() if other != output}
            values[pin] = current
        current = evaluate(model.tree(master, output), values, ~np.zeros_like(like))
    return current


def follow_literal(model, routed, cells, old, path, literal):
    """Literal of the old data with the first gate's pin replaced."""
    current = None
    for index, (gate, output, pin) in enumerate(path):
        master, connections = routed.instances[gate]
        literals = {other: old.literal[net] for other, net in connections.items()
                    if pin_direction(cells, master, other) != "output"}
        literals[pin] = current if index else literal
        current = model.encode(model.tree(master, output), literals)
    return current


def rectify_from(model, old, routed, target, start, inverted, data_old, f, valid, joined, values_old, flops,
                 flop_output, new, say, pool, distance, compose=lambda literal: literal, downstream=()):
    """The search of rectify from one start net, the old data or the input
    of its inverter."""
    d = joined(old.value[start], values_old[start])
    candidates = [(net, joined(old.value[net], values_old[net])) for net in old.value
                  if not net.startswith("1'b") and not net.startswith("spare_") and net not in (start, data_old)
                  and net not in downstream]

    def consistent(columns):
        """The table of f over the columns, if f is a function of them. A
        combination that no row shows keeps the old data, column 0."""
        table = 0
        for row in range(1 << len(columns)):
            mask = valid.copy()
            for index, column in enumerate(columns):
                mask &= column if (row >> index) & 1 else ~column
            ones = bool(np.any(f & mask))
            zeros = bool(np.any(~f & mask))
            if ones and zeros:
                return None
            if ones or (not zeros and bool(row & 1) != inverted):
                table |= 1 << row
        return table

    def prove(table, literals):
        tree_inputs = {f"I{index}": literal for index, literal in enumerate(literals)}
        terms = []
        for row in range(1 << len(literals)):
            if (table >> row) & 1:
                term = None
                for index in range(len(literals)):
                    leaf = ("pin", f"I{index}") if (row >> index) & 1 else ("not", ("pin", f"I{index}"))
                    term = leaf if term is None else ("and", term, leaf)
                terms.append(term)
        tree = ("const", 0)
        for term in terms:
            tree = term if tree == ("const", 0) else ("or", tree, term)
        literal = compose(model.encode(tree, tree_inputs))
        return not model.differ(target, literal)

    # The nets that the reference's logic starts from first, since a pin
    # deep in the cone agrees with many nets on the sampled states alone,
    # then those driven nearest the register, so that the new cell reads a
    # term of its own place where the layout has one
    starting = set(pool)
    ordered = sorted(candidates, key=lambda item: (item[0] not in starting, routed.driver.get(item[0]) is None,
                                                   distance(item[0]), item[0]))
    attempts = 0
    for flop in flops + [None]:
        for net, column in ordered:
            columns = [d] + ([flop[1]] if flop else []) + [column]
            table = consistent(columns)
            if table is None:
                continue
            literals = [old.literal[start]] + ([new.literal[next(n for n, r in flop_output.items() if r == flop[0])]] if flop else []) \
                + [old.literal[net]]
            attempts += 1
            if attempts > 1000:
                say(f"  no rectification within 1000 proofs")
                return None
            if prove(table, literals):
                sources = [("layout", start)] + ([("flop", flop[0])] if flop else []) + [("layout", net)]
                say(f"  rectified: new data = table {table:#x} of {', '.join(s[1] for s in sources)}")
                return table, sources
    # Two signals of the layout, taken from the nets that the reference's
    # logic of this register starts from
    columns_of = dict(candidates)
    pool = [net for net in pool if net in columns_of and net not in (start, data_old)]
    say(f"  {len(pool)} nets of the layout start the reference's logic")
    attempts = 0
    for flop in flops + [None]:
        for first, second in itertools.combinations(pool, 2):
            columns = [d] + ([flop[1]] if flop else []) + [columns_of[first], columns_of[second]]
            table = consistent(columns)
            if table is None:
                continue
            flop_literal = [new.literal[next(n for n, r in flop_output.items() if r == flop[0])]] if flop else []
            literals = [old.literal[start]] + flop_literal + [old.literal[first], old.literal[second]]
            attempts += 1
            if attempts > 1000:
                say(f"  no rectification within 1000 proofs")
                return None
            if prove(table, literals):
                sources = [("layout", start)] + ([("flop", flop[0])] if flop else []) \
                    + [("layout", first), ("layout", second)]
                say(f"  rectified: new data = table {table:#x} of {', '.join(s[1] for s in sources)}")
                return table, sources
    return None


# =============================================================================
# Spare kinds for a function
# =============================================================================


def evaluate_bool(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        first = next(iter(values.values()))
        return np.ones_like(first) if tree[1] else np.zeros_like(first)
    if kind == "not":
        return ~evaluate_bool(tree[1], values)
    left = evaluate_bool(tree[1], values)
    right = evaluate_bool(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


def join_nearest(library, table, sources, points):
    """One spare over the nearest inputs that the function depends on only
    through it: the subset, the cell and the table with the cell's output
    as the last input."""
    width = len(sources)
    rows = np.arange(1 << width, dtype=np.int64)
    bits = np.array([(table >> row) & 1 for row in range(1 << width)], dtype=np.int8)

    def spread(subset):
        placed = [points[index] for index in subset if points[index]]
        if len(placed) < len(subset):
            return 1e9
        return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in itertools.combinations(placed, 2))

    subsets = [subset for size in (2, 3) for subset in itertools.combinations(range(width), size)]
    subsets.sort(key=lambda subset: (spread(subset), -len(subset)))
    for subset in subsets[:60]:
        rest = [index for index in range(width) if index not in subset]
        inner_rows = sum(((rows >> bit) & 1) << position for position, bit in enumerate(subset))
        rest_rows = sum(((rows >> bit) & 1) << position for position, bit in enumerate(rest))
        size = 1 << (len(rest) + 1)
        for inner, choice in library.inner_tables(len(subset)).items():
            middle = (np.int64(inner) >> inner_rows) & 1
            outer_rows = rest_rows | (middle << len(rest))
            counts = np.bincount(outer_rows, minlength=size)
            ones = np.bincount(outer_rows, weights=bits, minlength=size)
            if (counts == 0).any() or not ((ones == 0) | (ones == counts)).all():
                continue
            outer = (ones > 0).astype(np.int64)
            return list(subset), choice, int(sum(int(value) << row for row, value in enumerate(outer)))
    return None


def signal_depth(signal):
    """Logic depth of a patch signal: a net's from the layout, a new
    register's 0, a new cell's one more than its latest input."""
    if signal[0] == "layout":
        return DEPTH.get(signal[1], 0)
    if signal[0] == "cell":
        return DEPTH.get(signal, 0)
    return 0


def invert_inputs(table, width, mask):
    result = 0
    for row in range(1 << width):
        if (table >> (row ^ mask)) & 1:
            result |= 1 << row
    return result


def map_function(library, table, sources):
    """Spare cells that give a function of the sources: one kind, with
    inverters on inputs or output where needed, else NAND-NAND form."""
    width = len(sources)
    full = (1 << (1 << width)) - 1
    best = None
    for mask in range(1 << width):
        for out in (0, 1):
            wanted = invert_inputs(table, width, mask) ^ (full if out else 0)
            match = library.match(wanted, width)
            if not match:
                continue
            # Input 0 is the old data where a register is rectified, and the
            # latest signal, so an inverter goes on another input
            cost = bin(mask).count("1") + out + 1 + 0.5 * (mask & 1)
            if best is None or cost < best[0]:
                best = (cost, mask, out, match)
    cells_list = []

    def cell(kind, pins, out_pin):
        identifier = ("cell", f"c{next(CELL_NUMBERS)}")
        DEPTH[identifier] = 1 + max((signal_depth(signal) for signal in pins.values() if signal[0] != "const"), default=0)
        cells_list.append({"id": identifier, "kind": kind, "pins": pins, "out_pin": out_pin})
        return identifier

    inverted = {}

    def inverse(signal):
        if signal not in inverted:
            kind, pins, out_pin = library.match(0b01, 1)
            inverted[signal] = cell(kind, {pin: signal for pin in pins}, out_pin)
        return inverted[signal]

    def finish(choice):
        _, mask, out, (kind, assignment, out_pin) = choice
        inputs = [inverse(source) if (mask >> index) & 1 else source for index, source in enumerate(sources)]
        pins = {pin: (inputs[index] if index >= 0 else ("const", 0)) for pin, index in assignment.items()}
        output = cell(kind, pins, out_pin)
        if out:
            output = inverse(output)
        return cells_list, output
    if best and best[0] < 2.5:
        return finish(best)
    late = max(range(width), key=lambda index: signal_depth(sources[index])) if width else 0
    split = two_level(library, table, width, late)
    if split and (best is None or split[0] < best[0]):
        _, inner_inputs, inner, outer = split
        inner_kind, inner_assignment, inner_out = inner
        pins = {pin: (sources[inner_inputs[index]] if index >= 0 else ("const", 0))
                for pin, index in inner_assignment.items()}
        middle = cell(inner_kind, pins, inner_out)
        outer_sources = [source for index, source in enumerate(sources) if index not in inner_inputs] + [middle]
        outer_kind, outer_assignment, outer_out = outer
        pins = {pin: (outer_sources[index] if index >= 0 else ("const", 0)) for pin, index in outer_assignment.items()}
        return cells_list, cell(outer_kind, pins, outer_out)
    if best:
        return finish(best)
    terms = cover(table, width)
    complements = []
    for term in terms:
        literals = [(sources[index] if value else inverse(sources[index])) for index, value in term]
        if len(literals) == 1:
            complements.append(inverse(literals[0]))
            continue
        kind = {2: "nand2", 3: "nand3"}.get(len(literals))
        if kind:
            pins = library.kinds[kind][2]
            complements.append(cell(kind, dict(zip(pins, literals)), library.kinds[kind][1]))
            continue
        if len(literals) == 4:
            pins = library.kinds["and4"][2]
            complements.append(inverse(cell("and4", dict(zip(pins, literals)), library.kinds["and4"][1])))
            continue
        raise SystemExit(f"a term of {len(literals)} literals has no spare kind")
    while len(complements) > 1:
        group, complements = complements[:3], complements[3:]
        kind = {2: "nand2", 3: "nand3"}[len(group)] if len(group) > 1 else None
        pins = library.kinds[kind][2]
        output = cell(kind, dict(zip(pins, group)), library.kinds[kind][1])
        complements.append(inverse(output) if complements else output)
        if len(complements) == 1 and complements[0] is output:
            return cells_list, output
    return cells_list, inverse(complements[0])


def two_level(library, table, width, late):
    """One spare on a subset of the inputs feeding a second spare: the
    inner cell's table over the subset, the outer one's over the rest and
    the inner output (last). Subsets without the latest input come first,
    so that it passes one cell."""
    if width < 3:
        return None
    subsets = [subset for size in range(2, width) for subset in itertools.combinations(range(width), size)]
    subsets.sort(key=lambda subset: (late in subset, len(subset)))
    for subset in subsets:
        rest = [index for index in range(width) if index not in subset]
        for inner, (kind, assignment, output) in library.inner_tables(len(subset)).items():
            # The outer table over rest + inner, if the function depends on
            # the subset only through the inner output
            outer = {}
            good = True
            for row in range(1 << width):
                inner_row = sum(((row >> bit) & 1) << position for position, bit in enumerate(subset))
                middle = (inner >> inner_row) & 1
                outer_row = sum(((row >> bit) & 1) << position for position, bit in enumerate(rest)) \
                    | (middle << len(rest))
                value = (table >> row) & 1
                if outer.setdefault(outer_row, value) != value:
                    good = False
                    break
            outer_width = len(rest) + 1
            if not good or len(outer) != 1 << outer_width:
                continue
            outer_table = sum(value << row for row, value in outer.items())
            match = library.match(outer_table, outer_width)
            if match:
                return (2, list(subset), (kind, assignment, output), match)
    return None


def cover(table, width):
    """Prime implicants of a table, chosen greedily to cover its ones."""
    minterms = [row for row in range(1 << width) if (table >> row) & 1]
    implicants = set((row, 0) for row in minterms)
    primes = set()
    while implicants:
        merged = set()
        used = set()
        for (value, dashes), (other, other_dashes) in itertools.combinations(sorted(implicants), 2):
            if dashes == other_dashes and bin(value ^ other).count("1") == 1:
                merged.add((value & other, dashes | (value ^ other)))
                used |= {(value, dashes), (other, other_dashes)}
        primes |= implicants - used
        implicants = merged
    chosen = []
    left = set(minterms)
    while left:
        best = max(primes, key=lambda prime: len([row for row in left if row & ~prime[1] == prime[0]]))
        chosen.append(best)
        left -= {row for row in left if row & ~best[1] == best[0]}
    return [[(index, (value >> index) & 1) for index in range(width) if not (dashes >> index) & 1]
            for value, dashes in chosen]


# =============================================================================
# Spares, places and the patch file
# =============================================================================


def place_and_write(arguments, report, say, cells, model, new, new_registers, old_registers, routed, added, changed,
                    flops, cells_out, changed_data, library):
    places = read_places(arguments.def_file)
    spares = {}
    with open(arguments.spares) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        spares[row["instance"]] = (row["kind"], row["cell"], float(row["x_um"]), float(row["y_um"]), row["cluster"])

    # Places: each new cell goes near the cells that it connects. A net of
    # the layout pulls with the square of its logic depth, so that the new
    # logic sits beside its latest inputs, and a changed register pulls
    # hardest, since its old data arrives last.
    def layout_anchors(net):
        driver = routed.driver.get(net)
        if driver and driver[0] in places:
            return [(places[driver[0]], (1 + signal_depth(("layout", net))) ** 2)]
        return []

    items = [("flop", flop["register"]) for flop in flops] + [cell["id"] for cell in cells_out]
    inputs_of = {}
    for flop in flops:
        inputs_of[("flop", flop["register"])] = [flop["source"]]
    for cell in cells_out:
        inputs_of[cell["id"]] = list(cell["pins"].values())
    loads_of = {}
    for item, signals in inputs_of.items():
        for signal in signals:
            loads_of.setdefault(signal, []).append(item)
    fixed_loads = {}
    for name, signal in changed_data.items():
        fixed_loads.setdefault(signal, []).append((places[REWIRED.get(name, (name, "D"))[0]], 400))
    anchors = {}
    for item in items:
        anchors[item] = [anchor for signal in inputs_of[item] if signal[0] == "layout"
                         for anchor in layout_anchors(signal[1])] + fixed_loads.get(item, [])
    position = {item: (weighted(anchors[item]) if anchors[item] else None) for item in items}

    def relax(rounds, fixed):
        for _ in range(rounds):
            for item in items:
                if item in fixed:
                    continue
                points = list(anchors[item])
                points += [(position[signal], (1 + signal_depth(signal)) ** 2)
                           for signal in inputs_of[item] if position.get(signal)]
                points += [(position[load], 1) for load in loads_of.get(item, []) if position.get(load)]
                if points:
                    position[item] = weighted(points)

    # The latest cell takes its spare first, and the others are placed again
    # round the spares taken, so that a chain of new cells stays together.
    relax(100, set())
    used = set()
    chosen = {}
    while len(chosen) < len(items):
        item = max((item for item in items if item not in chosen),
                   key=lambda item: (signal_depth(item) if item[0] == "cell" else 0, str(item)))
        kind = "dff" if item[0] == "flop" else next(cell["kind"] for cell in cells_out if cell["id"] == item)
        place = position[item]
        if place is None:
            raise SystemExit(f"no place for {item}")
        options = sorted((abs(x - place[0]) + abs(y - place[1]), name)
                         for name, (spare_kind, _, x, y, _) in spares.items() if spare_kind == kind and name not in used)
        if not options:
            raise SystemExit(f"no spare {kind} is left")
        distance, name = options[0]
        used.add(name)
        chosen[item] = (name, distance, place)
        position[item] = (spares[name][2], spares[name][3])
        relax(30, set(chosen))

    # Repeaters. Each new wire is judged by the star length from its driver
    # to its readers against the reach of that driver: a spare flip-flop's
    # QN, an x1 spare or a net of the layout reaches less than an x2 spare.
    # Past its reach a signal gets a spare buffer beside its driver for the
    # far readers, and a reader still too far for the buffer gets a chain
    # of buffers, each about a reach on from the last. So no new wire
    # breaks the slew limit and no net of the layout gains a long branch.
    def copy_near(net, x, y):
        copies = [other for other in ALTERNATIVES.get(net, [net])
                  if routed.driver.get(other) and routed.driver[other][0] in places]
        if not copies:
            return net
        return min(copies, key=lambda other: (abs(places[routed.driver[other][0]][0] - x)
                                              + abs(places[routed.driver[other][0]][1] - y), other))

    # A net of the layout is joined at its pin nearest the reader, as the
    # metal stage joins it, so its wire reaches from there.
    def source_place(signal, x, y):
        if signal[0] == "layout":
            net = copy_near(signal[1], x, y)
            driver = routed.driver.get(net)
            if not driver or driver[0] not in places:
                return None
            pins = [places[name] for name, _ in [driver] + routed.loads.get(net, [])
                    if name in places and not name.startswith("spare_")]
            return min(pins, key=lambda place: abs(place[0] - x) + abs(place[1] - y))
        return spares[chosen[signal][0]][2:4]

    def reach(signal):
        if signal[0] == "cell":
            kind = next(cell["kind"] for cell in cells_out if cell["id"] == signal)
            return REACH_STRONG_UM if kind in ("buf", "inv", "and2", "or2", "xor2", "xnor2") else REACH_UM
        return REACH_FLOP_UM if signal[0] == "flop" else REACH_UM

    def new_buffer(signal, target, x, y, distance, toward=None):
        def cost(sx, sy):
            near = abs(sx - target[0]) + abs(sy - target[1])
            return near if toward is None else near + abs(sx - toward[0]) + abs(sy - toward[1])
        options = sorted((cost(sx, sy), name)
                         for name, (kind, _, sx, sy, _) in spares.items()
                         if kind == "buf" and name not in used and abs(sx - x) + abs(sy - y) <= distance)
        if not options:
            raise SystemExit(f"no spare buffer is left near ({target[0]:.1f}, {target[1]:.1f})")
        name = options[0][1]
        used.add(name)
        identifier = ("cell", f"c{next(CELL_NUMBERS)}")
        cells_out.append({"id": identifier, "kind": "buf", "pins": {"A": signal}, "out_pin": library.kinds["buf"][1],
                          "origin": "repeater"})
        items.append(identifier)
        chosen[identifier] = (name, abs(spares[name][2] - target[0]) + abs(spares[name][3] - target[1]), target)
        say(f"  repeater {name} on {signal[1] if signal[0] != 'cell' else 'a new cell'}, "
            f"from ({target[0]:.1f}, {target[1]:.1f}) toward ({x:.1f}, {y:.1f})")
        return identifier

    def chain(signal, x, y):
        start = source_place(signal, x, y)
        while start and abs(start[0] - x) + abs(start[1] - y) > reach(signal):
            distance = abs(start[0] - x) + abs(start[1] - y)
            step = min(REACH_STRONG_UM * 0.8, distance - REACH_STRONG_UM * 0.5) / distance
            target = (start[0] + (x - start[0]) * step, start[1] + (y - start[1]) * step)
            signal = new_buffer(signal, target, x, y, distance - 10.0)
            start = spares[chosen[signal][0]][2:4]
        return signal

    readers = {}
    for item in list(items):
        x, y = spares[chosen[item][0]][2:4]
        if item[0] == "flop":
            flop = next(flop for flop in flops if flop["register"] == item[1])
            readers.setdefault(flop["source"], []).append(((x, y), ("flop", flop)))
        else:
            cell = next(cell for cell in cells_out if cell["id"] == item)
            for pin, signal in cell["pins"].items():
                if signal[0] != "const":
                    readers.setdefault(signal, []).append(((x, y), ("cell", cell, pin)))
    for name, signal in changed_data.items():
        readers.setdefault(signal, []).append((places[REWIRED.get(name, (name, "D"))[0]], ("register", name)))

    def attach(reader, signal):
        if reader[0] == "flop":
            reader[1]["source"] = signal
        elif reader[0] == "cell":
            reader[1]["pins"][reader[2]] = signal
        else:
            changed_data[reader[1]] = signal

    # Readers of a net of the layout are taken in groups by the pin that
    # each joins, each group from its own pin.
    groups = []
    for signal, group in list(readers.items()):
        taps = {}
        for place, reader in group:
            origin = source_place(signal, *place) if signal[0] == "layout" else source_place(signal, *group[0][0])
            taps.setdefault(origin, []).append((place, reader))
        groups += [(signal, origin, members) for origin, members in taps.items()]
    for signal, origin, group in groups:
        if origin is None:
            continue
        star = sum(abs(place[0] - origin[0]) + abs(place[1] - origin[1]) for place, _ in group)
        far = [(place, reader) for place, reader in group
               if abs(place[0] - origin[0]) + abs(place[1] - origin[1]) > 5.0]
        driven = signal
        if star > reach(signal) and far:
            # One buffer within the driver's reach takes the far readers,
            # the one on the shortest way to them
            toward = weighted([(place, 1) for place, _ in far])
            within = [name for name, (kind, _, sx, sy, _) in spares.items()
                      if kind == "buf" and name not in used
                      and abs(sx - origin[0]) + abs(sy - origin[1]) <= reach(signal)]
            if within:
                driven = new_buffer(signal, origin, *origin, reach(signal), toward)
            else:
                driven = new_buffer(signal, origin, *origin, 1e9)
            for place, reader in far:
                attach(reader, driven)
            group = far
        for place, reader in group:
            attach(reader, chain(driven, *place))

    # Nets: one new net for each new output
    net_of_item = {item: f"{arguments.prefix}_net_{index}" for index, item in enumerate(items)}

    # A net of the layout that has proved equal copies, such as the
    # branches of a buffer tree, is taken from the copy whose driver is
    # nearest the cell that reads it, so that no far branch gains a load.
    def net_of(signal, reader=None):
        if signal[0] == "layout":
            copies = [net for net in ALTERNATIVES.get(signal[1], [signal[1]])
                      if routed.driver.get(net) and routed.driver[net][0] in places]
            if reader is None or len(copies) < 2:
                return signal[1]
            x, y = spares[reader][2], spares[reader][3]
            return min(copies, key=lambda net: (abs(places[routed.driver[net][0]][0] - x)
                                                + abs(places[routed.driver[net][0]][1] - y), net))
        if signal[0] == "const":
            raise SystemExit("a constant input is left in the patch")
        return net_of_item[signal]

    lines = []
    for flop in flops:
        item = ("flop", flop["register"])
        spare = chosen[item][0]
        lines.append(("net", net_of_item[item]))
        lines.append(("connect", spare, "QN", net_of_item[item]))
        lines.append(("connect", spare, "D", net_of(flop["source"], spare)))
    for cell in cells_out:
        spare = chosen[cell["id"]][0]
        lines.append(("net", net_of_item[cell["id"]]))
        lines.append(("connect", spare, cell["out_pin"], net_of_item[cell["id"]]))
        for pin, signal in sorted(cell["pins"].items()):
            if signal[0] == "const":
                continue
            lines.append(("connect", spare, pin, net_of(signal, spare)))
    for name, signal in changed_data.items():
        gate, pin = REWIRED.get(name, (name, "D"))
        lines.append(("connect", gate, pin, net_of(signal)))

    # Scan: each new register joins the chain link of the nearest chain
    # flop, ahead of it, with that flop's scan enable
    stitched = []
    if arguments.chains:
        chains = read_chains(arguments.chains)
        taken = set()
        for flop in flops:
            item = ("flop", flop["register"])
            spare = chosen[item][0]
            x, y = spares[spare][2], spares[spare][3]
            # The link goes ahead of a chain flop on the spare's own clock
            # leaf where one is near, so that neither new link sees skew,
            # and else of the nearest
            clock = routed.instances[spare][1].get("CLK")
            options = []
            for chain in chains:
                for position, member in enumerate(chain["flops"]):
                    if member in taken or member not in places or member.startswith("spare_"):
                        continue
                    distance = abs(places[member][0] - x) + abs(places[member][1] - y)
                    other_leaf = routed.instances[member][1].get("CLK") != clock
                    options.append((other_leaf or distance > 20.0, distance, member, chain["index"], position))
            _, distance, member, index, position = min(options)
            taken.add(member)
            pins = routed.instances[member][1]
            lines.append(("connect", spare, "SI", pins["SI"]))
            lines.append(("connect", spare, "SE", pins["SE"]))
            lines.append(("connect", member, "SI", net_of_item[item]))
            chain = next(chain for chain in chains if chain["index"] == index)
            chain["flops"].insert(position, spare)
            chain["inversions"] += 1
            stitched.append((spare, flop["register"], index, member, distance))
        write_chains(arguments.chains_out, chains, arguments.chains)

    Path(arguments.patch).write_text("# generated by scripts/eco_patch.py from the reference and routed netlists, do not edit\n"
                                     + "".join(f"#register\t{chosen[('flop', flop['register'])][0]}\t{flop['register']}\n"
                                               for flop in flops)
                                     + "".join("\t".join(("#changed", name) + REWIRED.get(name, (name, "D"))) + "\n"
                                               for name in changed_data)
                                     + "".join("\t".join(line) + "\n" for line in lines))

    say(f"spares used: {len(items)}")
    for item in items:
        spare, distance, place = chosen[item]
        what = item[1] if item[0] == "flop" else next(f"{cell['kind']} for {cell['origin']}" for cell in cells_out if cell["id"] == item)
        say(f"  {spare} ({spares[spare][4]}) {what}, {distance:.1f} um from ({place[0]:.1f}, {place[1]:.1f})")

    for spare, register, index, member, distance in stitched:
        say(f"  {spare} ({register}) joins chain {index} ahead of {member}, {distance:.1f} um away")

    Path(arguments.report).write_text("\n".join(report) + "\n")
    register_of_spare = {chosen[("flop", flop["register"])][0]: flop["register"] for flop in flops}
    failed = prove_patch(lines, register_of_spare, cells, model, new, new_registers, routed, added + changed, say)
    Path(arguments.report).write_text("\n".join(report) + "\n")
    if failed:
        raise SystemExit(f"{failed} registers differ after the patch")


def read_patch(path):
    """Lines of a patch file, and the register that each spare flip-flop
    becomes."""
    lines, registers = [], {}
    with open(path) as handle:
        for text in handle:
            fields = text.rstrip("\n").split("\t")
            if fields[0] == "#register":
                registers[fields[1]] = fields[2]
            elif fields[0] in ("net", "connect"):
                lines.append(tuple(fields))
    return lines, registers


def prove_patch(lines, register_of_spare, cells, model, new, new_registers, routed, names, say):
    """The patched layout's added and changed registers against the
    reference; returns the number that differ."""
    patched = Netlist.__new__(Netlist)
    patched.path = "patched layout"
    patched.inputs, patched.outputs = routed.inputs, routed.outputs
    patched.aliases = routed.aliases
    patched.instances = {name: (master, dict(pins)) for name, (master, pins) in routed.instances.items()}
    patched.driver, patched.loads = {}, {}
    for line in lines:
        if line[0] == "connect":
            if line[1] not in patched.instances:
                say(f"FAIL: the patch names cell {line[1]}, which the layout lacks")
                return 1
            patched.instances[line[1]][1][line[2]] = line[3]
    for spare, register in register_of_spare.items():
        patched.instances[register] = patched.instances.pop(spare)
    failed = 0
    try:
        patched.link(cells)
        proof = Design(patched, model, "patched")
    except ValueError as error:
        say(f"FAIL: the patched layout cannot be read: {error}")
        return 1
    for name in names:
        if name not in patched.instances:
            say(f"FAIL: {name} has no cell after the patch")
            failed += 1
            continue
        master, pins = patched.instances[name]
        if model.differ(new.literal[new_registers[name]], proof.literal[pins["D"]]):
            say(f"FAIL: {name} differs from the reference after the patch")
            failed += 1
        else:
            say(f"proved: {name} equals the reference after the patch")
    return failed


def read_chains(path):
    chains = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if fields[0] == "chain":
                chains.append({"index": int(fields[1]), "inversions": int(fields[3]), "ends": fields[4:6],
                               "flops": [], "count": int(fields[2])})
            elif fields:
                chains[-1]["flops"].append(fields[0].replace("\\", ""))
    for chain in chains:
        if len(chain["flops"]) != chain["count"]:
            raise SystemExit(f"{path}: chain {chain['index']} lists {len(chain['flops'])} flops, its line says {chain['count']}")
    return chains


def write_chains(path, chains, source):
    with open(path, "w") as handle:
        handle.write(f"# chain  flops  inversions  scan_in  scan_out, then the flops from scan_in on"
                     f" ({source} with the metal change's flops, written by scripts/eco_patch.py)\n")
        for chain in chains:
            handle.write(f"chain {chain['index']} {len(chain['flops'])} {chain['inversions']} {' '.join(chain['ends'])}\n")
            for member in chain["flops"]:
                handle.write("  " + re.sub(r"([\[\]])", r"\\\1", member) + "\n")


def weighted(points):
    total = sum(weight for _, weight in points)
    return (sum(x * weight for (x, _), weight in points) / total, sum(y * weight for (_, y), weight in points) / total)


def logic_depth(netlist, cells):
    """Gates between each net and the nearest register, port or macro."""
    depth = {}

    def visit(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = netlist.driver.get(current)
            if driver is None or cells[netlist.instances[driver[0]][0]]["sequential"]:
                depth[current] = 0
                stack.pop()
                continue
            master, pins = netlist.instances[driver[0]]
            inputs = [other for pin, other in pins.items() if pin_direction(cells, master, pin) != "output"]
            missing = [other for other in inputs if other not in depth]
            if missing:
                stack += missing
                continue
            stack.pop()
            depth[current] = 1 + max((depth[other] for other in inputs), default=0)

    for net in list(netlist.driver):
        visit(net)
    return depth


def read_places(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    name = match.group(1).replace("\\", "")
                    places[name] = (int(match.group(2)) / 1000.0, int(match.group(3)) / 1000.0)
    return places


if __name__ == "__main__":
    main()
