#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_cones.py : next-state functions changed between two netlists
# ----------------------------------------------------------------------------
"""Compares two gate netlists of one design whose registers keep their
names: the base synthesis and the synthesis of the patched RTL. Every
register's next state and clock gate's enable, every macro input and every
output is a compare point. Each point's cone is simulated on the same random
values of the registers, macro outputs and inputs in both netlists, and the
points whose values differ are listed with their cones in the patched
netlist. A point found in one netlist only is listed too, and a cell or a
function that can't be read stops the script.

Usage: eco_cones.py --liberty "LIB ..." BASE.v PATCHED.v [--words N]
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096

# ============================================================= Liberty =====


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as channel:
            text = channel.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            body = block_after(text, match.end() - 1)
            pins = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = block_after(body, pin.end() - 1)
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", pin_body)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "",
                                      function.group(1) if function else None)
            state = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)", body)
            gate = "clock_gating_integrated_cell" in body
            cells[match.group(1)] = {
                "pins": pins,
                "state": (state.group(2), state.group(3)) if state else None,
                "clock_gate": gate,
            }
    return cells


def block_after(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise SystemExit("eco_cones: unbalanced Liberty group")


def python_expression(function):
    expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\(\s*\)", "", expression)
    if re.search(r"[^\w\s&|^~()]", expression):
        raise SystemExit(f"eco_cones: function not understood: {function}")
    if re.search(r"\w\s+\w", expression):
        raise SystemExit(f"eco_cones: implied AND not understood: {function}")
    return expression


# ============================================================= Netlist =====


def read_netlist(path):
    with open(path) as channel:
        text = re.sub(r"/\*.*?\*/", "", channel.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)

    widths = {}
    inputs, outputs = [], []
    for kind, msb, lsb, names in re.findall(
            r"^\s*(input|output|wire)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M):
        for name in [item.strip() for item in names.split(",") if item.strip()]:
            name = name.lstrip("\\")
            bits = [name] if msb == "" else [f"{name}[{bit}]" for bit in
                                             range(int(msb), int(lsb) - 1, -1)]
            widths[name] = bits
            if kind == "input":
                inputs.extend(bits)
            elif kind == "output":
                outputs.extend(bits)

    if re.search(r"^\s*assign\b", text, re.M):
        raise SystemExit(f"eco_cones: {path} holds assignments, which are not read")

    instances = {}
    body = text.split(");", 1)[1]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", body, re.M | re.S):
        cell, name, connections = match.groups()
        if cell in ("input", "output", "wire", "module", "endmodule"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^()\s]*)\s*\)", connections):
            pins[pin.group(1)] = expand(pin.group(2), widths)
        instances[name.lstrip("\\")] = (cell, pins)
    return inputs, outputs, instances


def expand(connection, widths):
    connection = connection.strip()
    if connection == "":
        return []
    if connection.startswith("{"):
        bits = []
        for item in connection[1:-1].split(","):
            bits.extend(expand(item, widths))
        return bits
    connection = connection.lstrip("\\").strip()
    if connection in widths and len(widths[connection]) > 1:
        return list(widths[connection])
    return [connection]


# ========================================================== Simulation =====


class Design:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.drivers = {}
        self.points = {}
        self.free = {}
        self.gates = []
        self.expressions = {}
        for name, (cell, pins) in self.instances.items():
            self.classify(name, cell, pins)
        for bit in self.outputs:
            self.points[("output", bit)] = bit

    def classify(self, name, cell, pins):
        view = self.cells.get(cell)
        if view is None:
            # A hard block: every bit that nothing else drives is its output
            self.gates.append(("box", name, cell, pins))
            return
        if view["state"] or view["clock_gate"]:
            state_name = view["state"][0] if view["state"] else None
            for pin, bits in pins.items():
                direction, function = view["pins"].get(pin, ("", None))
                if direction == "output":
                    inverted = function is not None and function.strip().startswith("!")
                    key = ("state", name)
                    self.drivers[bits[0]] = ("free", key, inverted)
                elif pin not in ("CLK", "GCLK"):
                    self.points[("pin", f"{name}/{pin}")] = bits[0] if bits else None
            return
        self.gates.append(("gate", name, cell, pins))
        for pin, bits in pins.items():
            direction, function = view["pins"].get(pin, ("", None))
            if direction == "output":
                if function is None:
                    raise SystemExit(f"eco_cones: {cell}/{pin} has no function")
                self.drivers[bits[0]] = ("gate", name, pin)

    def settle_boxes(self):
        driven = set(self.drivers) | set(self.inputs)
        for kind, name, cell, pins in self.gates:
            if kind != "box":
                continue
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    key = f"{name}/{pin}[{len(bits) - 1 - index}]"
                    if bit in driven or bit.startswith("1'b"):
                        self.points[("pin", key)] = bit
                    else:
                        self.drivers[bit] = ("free", ("box", key), False)

    def evaluate(self, values, mask):
        cache = {"1'b0": 0, "1'h0": 0, "1'b1": mask, "1'h1": mask, "": 0}

        def inputs_of(net):
            entry = self.drivers.get(net)
            if entry is None or entry[0] != "gate":
                return []
            cell, pins = self.instances[entry[1]]
            expression = self.expression(cell, entry[2])
            return [pins.get(pin, [""])[0] for pin in re.findall(r"\w+", expression)]

        def compute(net):
            if net in self.inputs:
                return values[("input", net)]
            if net not in self.drivers:
                raise SystemExit(f"eco_cones: net {net} has no driver")
            entry = self.drivers[net]
            if entry[0] == "free":
                result = values[entry[1]]
                return ~result & mask if entry[2] else result
            cell, pins = self.instances[entry[1]]
            expression = self.expression(cell, entry[2])
            local = {pin: cache[pins.get(pin, [""])[0]] for pin in re.findall(r"\w+", expression)}
            return eval(expression, {}, local) & mask

        for root in self.points.values():
            if root is None:
                continue
            stack = [(root, False)]
            while stack:
                net, ready = stack.pop()
                if net in cache:
                    continue
                if ready:
                    cache[net] = compute(net)
                    continue
                stack.append((net, True))
                for source in inputs_of(net):
                    if source not in cache:
                        stack.append((source, False))
        return {point: cache[net] if net is not None else 0 for point, net in self.points.items()}

    def expression(self, cell, pin):
        key = (cell, pin)
        if key not in self.expressions:
            self.expressions[key] = python_expression(self.cells[cell]["pins"][pin][1])
        return self.expressions[key]

    def cone(self, net):
        seen, stack, cells = set(), [net], set()
        while stack:
            current = stack.pop()
            if current in seen or current not in self.drivers:
                continue
            seen.add(current)
            entry = self.drivers[current]
            if entry[0] != "gate":
                continue
            cells.add(entry[1])
            for bits in self.instances[entry[1]][1].values():
                stack.extend(bits)
        return cells


# ================================================================ Main =====


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("base")
    parser.add_argument("patched")
    options = parser.parse_args()

    cells = read_liberty(options.liberty.split())
    designs = [Design(path, cells) for path in (options.base, options.patched)]
    for design in designs:
        design.settle_boxes()

    free_keys = set()
    for design in designs:
        free_keys |= {("input", bit) for bit in design.inputs}
        free_keys |= {entry[1] for entry in design.drivers.values() if entry[0] == "free"}
    rng = random.Random(options.seed)
    mask = (1 << WIDTH) - 1
    values = {key: rng.getrandbits(WIDTH) for key in sorted(free_keys)}

    results = [design.evaluate(values, mask) for design in designs]
    base, patched = results
    only_base = sorted(set(base) - set(patched))
    only_patched = sorted(set(patched) - set(base))
    changed = sorted(point for point in set(base) & set(patched) if base[point] != patched[point])

    print(f"# compare points: {len(base)} in the base, {len(patched)} in the patched netlist")
    print(f"# random values: {WIDTH} a point, seed {options.seed}")
    for kind, name in only_base:
        print(f"only_base {kind} {name}")
    for kind, name in only_patched:
        print(f"only_patched {kind} {name}")
    for kind, name in changed:
        net = designs[1].points[(kind, name)]
        cone = designs[1].cone(net)
        differing = bin(base[(kind, name)] ^ patched[(kind, name)]).count("1")
        print(f"changed {kind} {name} cone {len(cone)} cells, {differing} of {WIDTH} values differ")
    print(f"# changed {len(changed)}, only in base {len(only_base)}, only in patched {len(only_patched)}")


if __name__ == "__main__":
    main()
