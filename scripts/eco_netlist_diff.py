#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_netlist_diff.py : metal-only ECO netlist against its base
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import defaultdict

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|\\\S+|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S", re.S)
PUNCTUATION = set("()[]{}:;,.=#")
DIRECTIONS = ("input", "output", "inout")
NET_KINDS = ("wire", "tri", "supply0", "supply1", "wand", "wor")
UNCONNECTED = "-"

# Output pins of the ASAP7 standard cells
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
OUTPUT_PINS = {"Y", "Q", "QN", "QN0", "QN1", "QN2", "QN3", "CON", "SN",
               "GCLK", "H", "L"}


class InputError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.assigns = set()


def identifier(token):
    if token.startswith("\\"):
        return token[1:]
    return token


def constant_bits(token):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-FxXzZ_?]+)", token)
    if not match:
        return [token]
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "b":
        bits = digits
    elif base in "oh" and not re.search(r"[xz?]", digits):
        bits = bin(int(digits, 8 if base == "o" else 16))[2:]
    elif base == "d" and digits.isdigit():
        bits = bin(int(digits))[2:]
    else:
        return [token]
    bits = bits.rjust(width, "0")[-width:]
    return ["1'b" + bit for bit in bits]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path, encoding="utf-8", errors="strict") as handle:
                self.text = handle.read()
        except (OSError, UnicodeDecodeError) as error:
            raise InputError(f"{path}: cannot read ({error})")
        self.tokens = []
        self.offsets = []
        for match in TOKEN.finditer(self.text):
            token = match.group()
            if token.startswith("//") or token.startswith("/*") or token.startswith("(*"):
                continue
            self.tokens.append(token)
            self.offsets.append(match.start())
        self.position = 0

    def fail(self, message):
        index = min(self.position, len(self.tokens) - 1)
        offset = self.offsets[index] if self.tokens else 0
        line = self.text.count("\n", 0, offset) + 1
        found = self.tokens[index] if self.tokens else "end of file"
        raise InputError(f"{self.path}:{line}: {message} (at '{found}')")

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return None

    def take(self):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        if self.take() != wanted:
            self.position -= 1
            self.fail(f"expected '{wanted}'")

    def name(self):
        token = self.take()
        first = token[0]
        if first == "\\":
            return token[1:]
        if first.isalpha() or first == "_":
            return token
        self.position -= 1
        self.fail("expected a name")

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.position -= 1
            self.fail("expected a number")
        return int(token)

    def optional_range(self):
        if self.peek() != "[":
            return None
        self.take()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return (msb, lsb)

    # Whole file
    def read(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.position -= 1
                self.fail("expected 'module'")
            module = self.module()
            if module.name in modules:
                self.fail(f"module {module.name} defined twice")
            modules[module.name] = module
        if not modules:
            raise InputError(f"{self.path}: no module found")
        if not any(module.instances for module in modules.values()):
            raise InputError(f"{self.path}: no instance found")
        return modules

    def module(self):
        module = Module(self.name())
        if self.peek() == "#":
            self.fail("module parameters are not supported")
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                if self.peek() in DIRECTIONS:
                    self.declaration(module, self.take(), ansi=True)
                else:
                    module.port_order.append(self.name())
                if self.peek() == ",":
                    self.take()
                elif self.peek() != ")":
                    self.fail("expected ',' or ')' in the port list")
            self.take()
        self.expect(";")

        while True:
            token = self.peek()
            if token is None:
                self.fail("missing 'endmodule'")
            if token == "endmodule":
                self.take()
                break
            if token in DIRECTIONS:
                self.take()
                self.declaration(module, token)
            elif token in NET_KINDS:
                self.take()
                self.declaration(module, None)
            elif token == "assign":
                self.take()
                self.assignment(module)
            elif token in PUNCTUATION or token[0].isdigit() or token[0] == "'":
                self.fail("unexpected token")
            else:
                self.instance(module)

        for port in module.port_order:
            if port not in module.ports:
                self.fail(f"port {port} of {module.name} has no direction")
        return module

    # Declarations
    def declaration(self, module, direction, ansi=False):
        if self.peek() in NET_KINDS:
            self.take()
        if self.peek() == "signed":
            self.take()
        bits = self.optional_range()
        while True:
            name = self.name()
            if bits is not None:
                module.ranges[name] = bits
            if direction is not None:
                module.ports[name] = (direction, bits)
                if ansi:
                    module.port_order.append(name)
            if ansi:
                return
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail("expected ',' or ';' in a declaration")

    def assignment(self, module):
        while True:
            left = self.expression(module)
            self.expect("=")
            right = self.expression(module)
            if len(left) != len(right):
                self.fail("assign sides differ in width")
            module.assigns.update(zip(left, right))
            token = self.take()
            if token == ";":
                return
            if token != ",":
                self.position -= 1
                self.fail("expected ',' or ';' after an assign")

    # Expressions as lists of bit nets, most significant first
    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            following = self.tokens[self.position + 1:self.position + 2]
            if self.peek() is not None and self.peek().isdigit() and following == ["{"]:
                count = self.number()
                self.take()
                inner = self.expression(module)
                self.expect("}")
                self.expect("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    self.position -= 1
                    self.fail("expected ',' or '}' in a concatenation")
        if token is not None and "'" in token:
            self.take()
            return constant_bits(token)
        name = self.name()
        if self.peek() == "[":
            self.take()
            msb = self.number()
            if self.peek() == ":":
                self.take()
                lsb = self.number()
                self.expect("]")
                step = -1 if msb >= lsb else 1
                return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
            self.expect("]")
            return [f"{name}[{msb}]"]
        if name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]

    # Cell instances
    def instance(self, module):
        cell = self.name()
        if self.peek() == "#":
            self.fail("instance parameters are not supported")
        name = self.name()
        if self.peek() == "[":
            self.fail("instance arrays are not supported")
        if name in module.instances:
            self.fail(f"instance {name} appears twice")
        pins = {}
        self.expect("(")
        while self.peek() != ")":
            if self.take() != ".":
                self.position -= 1
                self.fail("only named pin connections are supported")
            pin = self.name()
            self.expect("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if len(bits) == 1:
                names = [pin]
            else:
                names = [f"{pin}[{len(bits) - 1 - index}]" for index in range(len(bits))]
            for pin_name, net in zip(names, bits):
                if pin_name in pins:
                    self.fail(f"pin {pin_name} of {name} connected twice")
                pins[pin_name] = net
            if self.peek() == ",":
                self.take()
            elif self.peek() != ")":
                self.fail("expected ',' or ')' after a pin connection")
        self.take()
        self.expect(";")
        module.instances[name] = (cell, pins)


# ----------------------------------------------------------------------------
# Changes and spares files
# ----------------------------------------------------------------------------

def database_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def read_lines(path):
    try:
        with open(path, encoding="utf-8") as handle:
            return handle.read().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise InputError(f"{path}: cannot read ({error})")


def read_changes(path):
    steps = defaultdict(list)
    for number, line in enumerate(read_lines(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or "/" not in fields[0]:
            raise InputError(f"{path}:{number}: expected INSTANCE/PIN OLD_NET NEW_NET")
        instance, pin = fields[0].rsplit("/", 1)
        if not instance or not pin:
            raise InputError(f"{path}:{number}: expected INSTANCE/PIN OLD_NET NEW_NET")
        old = UNCONNECTED if fields[1] == UNCONNECTED else database_name(fields[1])
        new = UNCONNECTED if fields[2] == UNCONNECTED else database_name(fields[2])
        steps[(database_name(instance), database_name(pin))].append((old, new, number))
    return steps


def read_spares(path):
    lines = read_lines(path)
    if not lines or lines[0].split()[:3] not in (["lane", "group", "cell"], ["bit", "group", "cell"]):
        raise InputError(f"{path}:1: expected the header 'lane group cell kind ...' or 'bit group cell kind ...'")
    spares = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 8:
            raise InputError(f"{path}:{number}: expected 8 fields, found {len(fields)}")
        try:
            [float(value) for value in fields[4:7]]
        except ValueError:
            raise InputError(f"{path}:{number}: coordinates are not numbers")
        cell = database_name(fields[2])
        if cell in spares:
            raise InputError(f"{path}:{number}: spare {cell} listed twice")
        spares[cell] = (fields[3], database_name(fields[7]))
    return spares


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def net_pins(module, nets):
    members = {net: set() for net in nets}
    for instance, (cell, pins) in module.instances.items():
        for pin, net in pins.items():
            if net in members:
                members[net].add(f"{instance}/{pin}")
    for port, (direction, bits) in module.ports.items():
        if bits is None:
            names = [port]
        else:
            step = -1 if bits[0] >= bits[1] else 1
            names = [f"{port}[{index}]" for index in range(bits[0], bits[1] + step, step)]
        for name in names:
            if name in members:
                members[name].add(f"<port>/{name}")
    return members


def is_output(cell, pin):
    return STANDARD_CELL.search(cell) is not None and pin in OUTPUT_PINS


def compare(base, eco, steps, spares):
    faults = []
    moves = []
    touched_nets = set()

    # Modules
    for name in sorted(set(base) - set(eco)):
        faults.append(f"removed-module {name}")
    for name in sorted(set(eco) - set(base)):
        faults.append(f"added-module {name}")
    common = [name for name in base if name in eco]
    single = len(base) == 1 and len(eco) == 1

    for module_name in common:
        before = base[module_name]
        after = eco[module_name]
        prefix = "" if single else f"{module_name}:"

        # Ports
        for port in sorted(set(before.ports) - set(after.ports)):
            faults.append(f"port-removed {prefix}{port}")
        for port in sorted(set(after.ports) - set(before.ports)):
            faults.append(f"port-added {prefix}{port}")
        for port in sorted(set(before.ports) & set(after.ports)):
            if before.ports[port] != after.ports[port]:
                faults.append(f"port-changed {prefix}{port}: {before.ports[port]} -> {after.ports[port]}")

        # Instances
        for name in sorted(set(before.instances) - set(after.instances)):
            cell, pins = before.instances[name]
            faults.append(f"removed-instance {prefix}{name} ({cell})")
            touched_nets.update(pins.values())
        for name in sorted(set(after.instances) - set(before.instances)):
            cell, pins = after.instances[name]
            faults.append(f"added-instance {prefix}{name} ({cell})")
            touched_nets.update(pins.values())

        for name, (cell, pins) in before.instances.items():
            if name not in after.instances:
                continue
            new_cell, new_pins = after.instances[name]
            if new_cell != cell:
                faults.append(f"resized {prefix}{name}: {cell} -> {new_cell}")
            if new_pins == pins:
                continue
            for pin in sorted(set(pins) | set(new_pins)):
                old = pins.get(pin, UNCONNECTED)
                new = new_pins.get(pin, UNCONNECTED)
                if old != new:
                    moves.append((prefix + name, new_cell, pin, old, new))

        # Assigns
        for left, right in sorted(before.assigns - after.assigns):
            faults.append(f"assign-changed {prefix}{left} = {right} is gone")
        for left, right in sorted(after.assigns - before.assigns):
            faults.append(f"assign-changed {prefix}{left} = {right} is new")

    # Declared moves, each pin's steps taken in file order
    declared = {}
    for (instance, pin), chain in steps.items():
        for (old, new, number), (next_old, _, next_number) in zip(chain, chain[1:]):
            if new != next_old:
                faults.append(f"inconsistent-declaration {instance}/{pin}: line {number} "
                              f"leaves it on {new}, line {next_number} moves it from {next_old}")
        declared[(instance, pin)] = (chain[0][0], chain[-1][1])

    # Renamed nets, found by their pins
    for instance, cell, pin, old, new in moves:
        touched_nets.update((old, new))
    touched_nets.discard(UNCONNECTED)
    renames = {}
    if single:
        module_name = common[0]
        pins_before = net_pins(base[module_name], touched_nets)
        pins_after = net_pins(eco[module_name], touched_nets)
        vanished = {frozenset(pins): net for net, pins in pins_before.items()
                    if pins and not pins_after[net]}
        for net, pins in pins_after.items():
            if pins and not pins_before[net] and frozenset(pins) in vanished:
                renames[vanished[frozenset(pins)]] = net
    else:
        pins_before = pins_after = {}

    found = set()
    for instance, cell, pin, old, new in moves:
        key = (instance, pin)
        found.add(key)
        rename = ""
        if renames.get(old) == new:
            rename = f" (net renamed {old} -> {new})"
        if key not in declared:
            faults.append(f"undeclared-move {instance}/{pin}: {old} -> {new}{rename}")
        elif declared[key] != (old, new):
            want = declared[key]
            faults.append(f"mismatched-move {instance}/{pin}: declared {want[0]} -> {want[1]}, "
                          f"found {old} -> {new}{rename}")
    for key in sorted(set(declared) - found):
        old, new = declared[key]
        if old != new:
            faults.append(f"missing-move {key[0]}/{key[1]}: declared {old} -> {new}, not found")

    # Spares
    if spares is not None:
        faults.extend(check_spares(base, eco, moves, spares, single))

    return moves, pins_before, pins_after, renames, faults


def check_spares(base, eco, moves, spares, single):
    faults = []
    if not single:
        return ["spare-check needs one module in each netlist"]
    before = next(iter(base.values()))
    after = next(iter(eco.values()))

    for instance, cell, pin, old, new in moves:
        if STANDARD_CELL.search(cell) is None:
            faults.append(f"unknown-direction {instance}/{pin} of {cell} moved, "
                          f"so its spare use can't be judged")
        elif is_output(cell, pin) and instance not in spares:
            faults.append(f"not-a-spare {instance} ({cell}): output {pin} moved {old} -> {new}")

    for name, (kind, net) in sorted(spares.items()):
        if name not in after.instances:
            faults.append(f"spare-missing {name} is not in the ECO netlist")
            continue
        cell, pins = after.instances[name]
        if cell.split("_")[0] != kind:
            faults.append(f"spare-kind {name}: listed {kind}, netlist has {cell}")
        outputs = [pin for pin in pins if is_output(cell, pin)]
        driven = [pins[pin] for pin in outputs]
        if driven != [net]:
            shown = ", ".join(f"{pin}={pins[pin]}" for pin in outputs) or "unconnected"
            faults.append(f"spare-output {name}: listed {net}, netlist has {shown}")
        if name in before.instances:
            old_cell, old_pins = before.instances[name]
            busy = [pin for pin in old_pins if is_output(old_cell, pin)]
            if busy:
                faults.append(f"spare-busy {name}: output {busy[0]} already drove "
                              f"{old_pins[busy[0]]} in the base")
    return faults


# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------

def listing(moves, pins_before, pins_after, renames, faults):
    lines = []
    cells = sorted({(instance, cell) for instance, cell, *_ in moves})

    lines.append("Changed cells")
    width_instance = max([len(instance) for instance, *_ in moves] + [8])
    width_cell = max([len(cell) for _, cell, *_ in moves] + [4])
    width_pin = max([len(pin) for _, _, pin, *_ in moves] + [3])
    lines.append(f"  {'instance':<{width_instance}}  {'cell':<{width_cell}}  "
                 f"{'pin':<{width_pin}}  old net -> new net")
    for instance, cell, pin, old, new in sorted(moves):
        lines.append(f"  {instance:<{width_instance}}  {cell:<{width_cell}}  "
                     f"{pin:<{width_pin}}  {old} -> {new}")

    changed = sorted(net for net in pins_before if pins_before[net] != pins_after[net])
    new_nets = [net for net in changed if not pins_before[net]]
    emptied = [net for net in changed if not pins_after[net]]
    renamed_to = {new: old for old, new in renames.items()}
    lines.append("")
    lines.append("Changed nets")
    width_net = max([len(net) for net in changed] + [3])
    lines.append(f"  {'net':<{width_net}}  {'before':>6}  {'after':>6}  {'gained':>6}  {'lost':>6}  note")
    for net in changed:
        gained = len(pins_after[net] - pins_before[net])
        lost = len(pins_before[net] - pins_after[net])
        note = ""
        if net in renamed_to:
            note = f"renamed from {renamed_to[net]}"
        elif net in renames:
            note = f"renamed to {renames[net]}"
        elif not pins_before[net]:
            note = "new"
        elif not pins_after[net]:
            note = "no pins left"
        lines.append(f"  {net:<{width_net}}  {len(pins_before[net]):>6}  {len(pins_after[net]):>6}  "
                     f"{gained:>6}  {lost:>6}  {note}")

    lines.append("")
    lines.append(f"cells changed {len(cells)}, pins moved {len(moves)}, nets changed {len(changed)} "
                 f"({len(new_nets)} new, {len(emptied)} left without pins, {len(renames)} renamed), "
                 f"faults {len(faults)}")
    for fault in faults:
        lines.append(f"FAULT {fault}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare an ECO netlist with its base.")
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--changes", required=True)
    parser.add_argument("--spares")
    parser.add_argument("--out")
    arguments = parser.parse_args()

    try:
        base = Parser(arguments.base).read()
        eco = Parser(arguments.eco).read()
        steps = read_changes(arguments.changes)
        spares = read_spares(arguments.spares) if arguments.spares else None
    except InputError as error:
        print(f"ERROR {error}", file=sys.stderr)
        return 2

    moves, pins_before, pins_after, renames, faults = compare(base, eco, steps, spares)
    lines = listing(moves, pins_before, pins_after, renames, faults)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if arguments.out:
        try:
            with open(arguments.out, "w", encoding="utf-8") as handle:
                handle.write(text)
        except OSError as error:
            print(f"ERROR {arguments.out}: cannot write ({error})", file=sys.stderr)
            return 2

    if faults:
        print(f"ECO DIFF FAIL: {len(faults)} faults", file=sys.stderr)
        return 1
    print("ECO DIFF PASS", file=sys.stderr)
    return 0


if __name__ == "__main__":
    sys.exit(main())
