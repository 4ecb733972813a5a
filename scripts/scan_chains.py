#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_chains.py : scan chains traced through the final netlists
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from dataclasses import dataclass, field

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDFHx")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

@dataclass
class Module:
    name: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: dict = field(default_factory=dict)
    drivers: dict = field(default_factory=dict)
    doubly_driven: set = field(default_factory=set)

    def bits(self, base):
        """Bits of a net or port, most significant first."""
        if base not in self.ranges:
            return [base]
        msb, lsb = self.ranges[base]
        step = -1 if msb >= lsb else 1
        return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port in self.ports if self.directions.get(port) == direction
                for bit in self.bits(port)]


class Tokens:
    def __init__(self, text):
        self.stream = (match.group(0) for match in TOKEN.finditer(text))
        self.ahead = []

    def next(self):
        if self.ahead:
            return self.ahead.pop()
        token = next(self.stream, None)
        if token is None:
            raise ChainError("netlist ends inside a statement")
        return token

    def peek(self):
        token = self.next()
        self.ahead.append(token)
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise ChainError(f"expected '{wanted}', found '{token}'")

    def at_end(self):
        if self.ahead:
            return False
        token = next(self.stream, None)
        if token is None:
            return True
        self.ahead.append(token)
        return False


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_range(tokens):
    tokens.expect("[")
    msb = int(tokens.next())
    tokens.expect(":")
    lsb = int(tokens.next())
    tokens.expect("]")
    return msb, lsb


def read_expression(tokens, module):
    """Bits of a port connection, most significant first."""
    token = tokens.next()
    if token == "{":
        bits = []
        while True:
            if tokens.peek() == "}":
                tokens.next()
                return bits
            bits.extend(read_expression(tokens, module))
            if tokens.peek() == ",":
                tokens.next()
    if "'" in token:
        size, value = token.split("'")
        digits = value.lstrip("sS")[1:].replace("_", "")
        return [f"const:{digits}"] * (int(size) if size else 1)
    base = plain(token)
    if tokens.peek() != "[":
        return module.bits(base)
    tokens.next()
    first = int(tokens.next())
    if tokens.peek() == ":":
        tokens.next()
        second = int(tokens.next())
        tokens.expect("]")
        step = -1 if first >= second else 1
        return [f"{base}[{index}]" for index in range(first, second + step, step)]
    tokens.expect("]")
    return [f"{base}[{first}]"]


def read_netlist(path, modules):
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = Tokens(text)

    while not tokens.at_end():
        token = tokens.next()
        if token != "module":
            raise ChainError(f"{path}: expected a module, found '{token}'")
        module = Module(plain(tokens.next()))
        tokens.expect("(")
        while (token := tokens.next()) != ")":
            if token != ",":
                module.ports.append(plain(token))
        tokens.expect(";")

        # Declarations, assignments and instances
        while (token := tokens.next()) != "endmodule":
            if token in DECLARATIONS:
                span = read_range(tokens) if tokens.peek() == "[" else None
                while (name := tokens.next()) != ";":
                    if name == ",":
                        continue
                    if span:
                        module.ranges[plain(name)] = span
                    if token in ("input", "output", "inout"):
                        module.directions[plain(name)] = token
                continue
            if token == "assign":
                left = read_expression(tokens, module)
                tokens.expect("=")
                right = read_expression(tokens, module)
                tokens.expect(";")
                if len(left) != len(right):
                    raise ChainError(f"{path}: assignment of {len(right)} bits to {len(left)}")
                module.instances[f"assign:{left[0]}"] = ("assign", {"A": right, "Y": left})
                continue
            master = plain(token)
            if tokens.peek() == "#":
                tokens.next()
                depth = 0
                while True:
                    token = tokens.next()
                    depth += {"(": 1, ")": -1}.get(token, 0)
                    if depth == 0:
                        break
            name = plain(tokens.next())
            tokens.expect("(")
            pins = {}
            while (token := tokens.next()) != ")":
                if token == ",":
                    continue
                if token != ".":
                    raise ChainError(f"{path}: instance {name} connects by order")
                pin = plain(tokens.next())
                tokens.expect("(")
                pins[pin] = [] if tokens.peek() == ")" else read_expression(tokens, module)
                tokens.expect(")")
            tokens.expect(";")
            module.instances[name] = (master, pins)
        modules[module.name] = module


def find_drivers(module, modules):
    for bit in module.port_bits("input"):
        module.drivers[bit] = ("port", bit)
    for name, (master, pins) in module.instances.items():
        if master in modules:
            below = modules[master]
            outputs = {port for port in below.ports if below.directions.get(port) == "output"}
            driven = [(pin, index, bit) for pin, bits in pins.items() if pin in outputs
                      for index, bit in enumerate(bits)]
        else:
            driven = [(pin, index, bit) for pin, bits in pins.items()
                      if pin in OUTPUT_PINS or master == "assign" and pin == "Y"
                      for index, bit in enumerate(bits)]
        for pin, index, bit in driven:
            if bit.startswith("const:"):
                continue
            if bit in module.drivers:
                module.doubly_driven.add(bit)
            module.drivers[bit] = (name, pin, index)


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

@dataclass
class Segment:
    start: str = ""
    flops: list = field(default_factory=list)
    buffers: int = 0
    inverters: int = 0
    clocks: set = field(default_factory=set)
    enables: set = field(default_factory=set)


def driver_of(module, bit, role):
    if bit.startswith("const:"):
        raise ChainError(f"{role} is tied to a constant")
    if bit in module.doubly_driven:
        raise ChainError(f"{role} net {bit} has more than one driver")
    if bit not in module.drivers:
        raise ChainError(f"{role} net {bit} is undriven")
    return module.drivers[bit]


def only_bit(module, name, pin):
    bits = module.instances[name][1].get(pin, [])
    if len(bits) != 1:
        raise ChainError(f"{name} has no single net on {pin}")
    return bits[0]


class Design:
    def __init__(self, modules):
        self.modules = modules
        self.sources = {}
        self.segments = {}

    def source(self, module, bit, role, gates):
        """Input port bit behind a clock or enable net, with its inversion."""
        key = (module.name, bit, gates)
        if key in self.sources:
            return self.sources[key]
        inverted = 0
        seen = set()
        net = bit
        while True:
            if net in seen:
                raise ChainError(f"{role} loops through net {net}")
            seen.add(net)
            driver = driver_of(module, net, role)
            if driver[0] == "port":
                break
            name, pin, _ = driver
            master = module.instances[name][0]
            if master == "assign" or BUFFER.match(master):
                net = only_bit(module, name, "A")
            elif INVERTER.match(master):
                inverted ^= 1
                net = only_bit(module, name, "A")
            elif gates and CLOCK_GATE.match(master):
                net = only_bit(module, name, "CLK")
            else:
                raise ChainError(f"{role} is driven by {master} {name}")
        self.sources[key] = (net, inverted)
        return net, inverted

    def lift(self, parent, instance, pairs, role, gates):
        """Ports of a module below, as sources in its parent."""
        master, pins = parent.instances[instance]
        below = self.modules[master]
        lifted = set()
        for port_bit, inverted in pairs:
            base = port_bit.split("[")[0]
            if base not in pins:
                raise ChainError(f"{instance}.{base} is unconnected")
            index = below.bits(base).index(port_bit)
            bit, more = self.source(parent, pins[base][index], f"{role} of {instance}", gates)
            lifted.add((bit, inverted ^ more))
        return lifted

    def segment(self, module, out_bit):
        """Walks back from an output port bit to the input port bit that feeds it."""
        key = (module.name, out_bit)
        if key in self.segments:
            return self.segments[key]
        found = Segment()
        seen = set()
        net = out_bit
        while True:
            if net in seen:
                raise ChainError(f"{out_bit} loops through net {net}")
            seen.add(net)
            driver = driver_of(module, net, f"{out_bit} path")
            if driver[0] == "port":
                found.start = net
                break
            name, pin, index = driver
            master = module.instances[name][0]
            if master == "assign" or BUFFER.match(master):
                found.buffers += 1
                net = only_bit(module, name, "A")
            elif INVERTER.match(master):
                found.inverters += 1
                net = only_bit(module, name, "A")
            elif SCAN_FLOP.match(master) and pin == "QN":
                found.flops.append(name)
                found.clocks.add(self.source(module, only_bit(module, name, "CLK"), f"clock of {name}", True))
                found.enables.add(self.source(module, only_bit(module, name, "SE"), f"SE of {name}", False))
                net = only_bit(module, name, "SI")
            elif master in self.modules:
                below = self.modules[master]
                inner = self.segment(below, below.bits(pin)[index])
                found.flops.extend(f"{name}/{flop}" for flop in inner.flops)
                found.buffers += inner.buffers
                found.inverters += inner.inverters
                found.clocks |= self.lift(module, name, inner.clocks, "clock", True)
                found.enables |= self.lift(module, name, inner.enables, "scan enable", False)
                base = inner.start.split("[")[0]
                if base not in module.instances[name][1]:
                    raise ChainError(f"{name}.{base} is unconnected")
                net = module.instances[name][1][base][below.bits(base).index(inner.start)]
                if (name, inner.start) in seen:
                    raise ChainError(f"{out_bit} passes {name} twice")
                seen.add((name, inner.start))
            else:
                raise ChainError(f"{out_bit} path runs through {master} {name}")
        self.segments[key] = found
        return found


def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found.group(1)) if found else 0


def pair_of(out_bit, in_ports, out_ports):
    """scan_in bit that belongs with a scan_out bit, by index."""
    index = out_ports.index(out_bit)
    return in_ports[index] if index < len(in_ports) else None


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_level(design, module, scan_in, scan_out, errors):
    """Traces every chain of one module; every scan flop must be on exactly one."""
    in_bits = module.bits(scan_in) if module.directions.get(scan_in) == "input" else []
    out_bits = module.bits(scan_out) if module.directions.get(scan_out) == "output" else []
    if not in_bits or not out_bits:
        errors.append(f"{module.name}: no {scan_in} input or no {scan_out} output")
        return {}
    if len(in_bits) != len(out_bits):
        errors.append(f"{module.name}: {len(in_bits)} scan inputs against {len(out_bits)} outputs")

    chains = {}
    owner = {}
    faults = len(errors)
    for out_bit in out_bits:
        try:
            chain = design.segment(module, out_bit)
        except ChainError as error:
            errors.append(f"{module.name} {out_bit}: {error}")
            continue
        for flop in chain.flops:
            if flop in owner:
                errors.append(f"{module.name}: {owner[flop]} and {out_bit} share {flop}, so a chain branches")
                break
        owner.update((flop, out_bit) for flop in chain.flops)
        wanted = pair_of(out_bit, in_bits, out_bits)
        if chain.start != wanted:
            errors.append(f"{module.name} {out_bit}: starts at {chain.start}, not at {wanted}")
        elif not chain.flops:
            errors.append(f"{module.name} {out_bit}: holds no scan flop")
        else:
            chains[out_bit] = chain

    # Every scan flop and every chain of every copy below on exactly one chain
    expected = set()
    for name, (master, _) in module.instances.items():
        if SCAN_FLOP.match(master):
            expected.add(name)
        elif master in design.modules:
            below = design.modules[master]
            inner = check_level(design, below, scan_in, scan_out, [])
            for inner_chain in inner.values():
                expected.update(f"{name}/{flop}" for flop in inner_chain.flops)
    # Left-over flops are counted only when every chain is whole
    if len(errors) == faults:
        missing = sorted(expected - set(owner))
        if missing:
            errors.append(f"{module.name}: {len(missing)} scan flops on no chain, such as {missing[0]}")
        extra = sorted(set(owner) - expected)
        if extra:
            errors.append(f"{module.name}: {len(extra)} chained flops not found, such as {extra[0]}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Traces every scan chain of a top and its partitions "
                                     "and writes each chain's length for the shift simulation")
    parser.add_argument("netlists", nargs="+", help="the top's netlist and the partition's")
    parser.add_argument("--out", help="expectation file for the shift simulation")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    args = parser.parse_args()

    modules = {}
    try:
        for path in args.netlists:
            read_netlist(path, modules)
    except (OSError, ChainError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1
    used = {master for module in modules.values() for master, _ in module.instances.values()}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        print(f"scan_chains: top module unclear: {', '.join(tops) or 'none'}", file=sys.stderr)
        return 1
    for module in modules.values():
        find_drivers(module, modules)
    top = modules[tops[0]]
    design = Design(modules)

    # Each module below is checked alone first, then the top through them
    errors = []
    for name in sorted(used & set(modules)):
        check_level(design, modules[name], args.scan_in, args.scan_out, errors)
    chains = check_level(design, top, args.scan_in, args.scan_out, errors)

    # Clock and enable of each chain
    clocks = {}
    for out_bit, chain in chains.items():
        if len(chain.clocks) != 1 or next(iter(chain.clocks))[1]:
            listed = ", ".join(f"{'inverted ' if inverted else ''}{bit}" for bit, inverted in sorted(chain.clocks))
            errors.append(f"{top.name} {out_bit}: chain runs on {listed}")
        else:
            clocks[out_bit] = next(iter(chain.clocks))[0]
        if chain.enables != {(args.scan_enable, 0)}:
            listed = ", ".join(f"{'inverted ' if inverted else ''}{bit}" for bit, inverted in sorted(chain.enables))
            errors.append(f"{top.name} {out_bit}: scan enables are {listed}")

    print(f"{'chain':<6} {'in':<14} {'out':<14} {'flops':>6} {'buffers':>8} {'inverters':>10}  "
          f"{'clock':<9} first flop")
    out_bits = sorted(top.bits(args.scan_out), key=bit_index)
    for out_bit in out_bits:
        index = bit_index(out_bit)
        chain = chains.get(out_bit)
        if chain is None:
            print(f"{index:<6} {'':<14} {out_bit:<14} {'-':>6} {'-':>8} {'-':>10}  {'-':<9} FAIL")
            continue
        print(f"{index:<6} {chain.start:<14} {out_bit:<14} {len(chain.flops):>6} {chain.buffers:>8} "
              f"{chain.inverters:>10}  {clocks.get(out_bit, '?'):<9} {chain.flops[-1]}")

    for error in errors:
        print(f"scan_chains: {error}", file=sys.stderr)
    if errors:
        print(f"scan_chains: FAIL, {len(errors)} fault{'s' if len(errors) > 1 else ''}", file=sys.stderr)
        return 1

    total = sum(len(chain.flops) for chain in chains.values())
    print(f"scan_chains: {len(chains)} chains, {total} flops, longest "
          f"{max(len(chain.flops) for chain in chains.values())}, PASS")
    if args.out:
        with open(args.out, "w") as expectation:
            expectation.write("# chain flops inverters clock\n")
            for out_bit in out_bits:
                chain = chains[out_bit]
                expectation.write(f"{bit_index(out_bit)} {len(chain.flops)} {chain.inverters} {clocks[out_bit]}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
