#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_views.py : cells and pins of the hand-off views agree
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

CORNERS = ["slow", "typical", "fast"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1", "tri"}
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*)"


def plain(name):
    return name[1:] if name.startswith("\\") else name


def bits_of(base, msb, lsb):
    step = 1 if lsb >= msb else -1
    return [f"{base}[{index}]" for index in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path):
    macros = {}
    macro = pin = None
    with open(path) as handle:
        for line in handle:
            tokens = line.split()
            if not tokens:
                continue
            key = tokens[0]
            if key == "MACRO" and len(tokens) > 1:
                macro = {"foreign": None, "pins": {}, "supplies": set()}
                macros[tokens[1]] = macro
                macro_name = tokens[1]
            elif macro is not None and pin is None and key == "FOREIGN":
                macro["foreign"] = tokens[1]
            elif macro is not None and key == "PIN" and len(tokens) > 1:
                pin = {"name": tokens[1], "direction": None, "use": "SIGNAL"}
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = tokens[1].lower()
            elif pin is not None and key == "USE":
                pin["use"] = tokens[1].upper()
            elif key == "END" and len(tokens) > 1:
                if pin is not None and tokens[1] == pin["name"]:
                    if pin["use"] in ("POWER", "GROUND"):
                        macro["supplies"].add(pin["name"])
                    else:
                        macro["pins"][pin["name"]] = pin["direction"]
                    pin = None
                elif macro is not None and tokens[1] == macro_name:
                    macro = None
    return macros


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;{}]*);')


def read_liberty(path):
    with open(path) as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    library = {"name": None, "types": {}, "cells": {}}
    stack = []
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, close, key, value = match.groups()
        if close:
            if not stack:
                raise ValueError(f"{path}: unbalanced braces")
            stack.pop()
            continue
        if group:
            name = argument.strip().strip('"')
            record = {"group": group, "name": name, "attributes": {}}
            cell = next((item for item in reversed(stack) if item["group"] == "cell"), None)
            if group == "library":
                library["name"] = name
            elif group == "type":
                (cell["types"] if cell else library["types"])[name] = record
            elif group == "cell":
                record.update(pins={}, buses={}, supplies=set(), types={})
                library["cells"][name] = record
            elif group in ("pin", "bus", "pg_pin") and cell is not None \
                    and stack[-1]["group"] in ("cell", "bus"):
                parent = stack[-1]
                if group == "pg_pin":
                    cell["supplies"].add(name)
                elif group == "bus":
                    record["members"] = []
                    cell["buses"][name] = record
                elif parent["group"] == "bus":
                    parent["members"].append(record)
                else:
                    cell["pins"][name] = record
            stack.append(record)
            continue
        if key and stack:
            stack[-1]["attributes"][key] = value.strip().strip('"')
    if stack:
        raise ValueError(f"{path}: {len(stack)} groups left open")
    return library


def expand_liberty_name(name):
    ranged = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", name)
    if ranged:
        return bits_of(ranged.group(1), int(ranged.group(2)), int(ranged.group(3)))
    return [name]


# Pins bit by bit with direction, and each bus with its declared range
def liberty_pins(library, cell_name, faults, label):
    cell = library["cells"][cell_name]
    pins, buses = {}, {}
    for name, pin in cell["pins"].items():
        for bit in expand_liberty_name(name):
            pins[bit] = pin["attributes"].get("direction")
    for name, bus in cell["buses"].items():
        type_name = bus["attributes"].get("bus_type")
        bus_type = cell["types"].get(type_name) or library["types"].get(type_name)
        if bus_type is None:
            faults.append(f"{label}: bus {name} has no type {type_name}")
            continue
        try:
            msb = int(bus_type["attributes"]["bit_from"])
            lsb = int(bus_type["attributes"]["bit_to"])
        except (KeyError, ValueError):
            faults.append(f"{label}: type {type_name} has no bit_from and bit_to")
            continue
        buses[name] = (msb, lsb)
        expected = bits_of(name, msb, lsb)
        declared = {}
        for member in bus["members"]:
            for bit in expand_liberty_name(member["name"]):
                declared[bit] = member["attributes"].get("direction") or bus["attributes"].get("direction")
        if not declared:
            declared = {bit: bus["attributes"].get("direction") for bit in expected}
        for bit in sorted(set(declared) ^ set(expected)):
            faults.append(f"{label}: bus {name}[{msb}:{lsb}] "
                          f"{'holds' if bit in declared else 'misses'} pin {bit}")
        pins.update(declared)
    return pins, buses


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def module_text(path, name):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+" + re.escape(name) + r"\b", text, re.M)
    if not start:
        return None
    end = re.search(r"^\s*endmodule\b", text[start.end():], re.M)
    return text[start.start():start.end() + end.start()] if end else text[start.start():]


def read_netlist(path, name):
    text = module_text(path, name)
    if text is None:
        raise ValueError(f"{path}: no module {name}")
    ports, buses, widths = {}, {}, {}
    for kind, body in re.findall(r"^\s*(input|output|inout|wire)\b([^;]*);", text, re.M):
        ranged = re.match(r"\s*(?:wire\s+)?\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\](.*)", body, re.S)
        names = ranged.group(3) if ranged else re.sub(r"^\s*wire\b", "", body)
        for item in names.split(","):
            item = plain(item.strip())
            if not item:
                continue
            if ranged:
                msb, lsb = int(ranged.group(1)), int(ranged.group(2))
                widths[item] = abs(msb - lsb) + 1
            else:
                widths.setdefault(item, 1)
            if kind == "wire":
                continue
            if ranged:
                buses[item] = (msb, lsb)
                for bit in bits_of(item, msb, lsb):
                    ports[bit] = kind
            else:
                ports[item] = kind
    masters = {}
    for match in re.finditer(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\(", text, re.M):
        master = plain(match.group(1))
        if master in KEYWORDS:
            continue
        masters.setdefault(master, []).append((plain(match.group(2)), match.end()))
    return {"ports": ports, "buses": buses, "widths": widths, "masters": masters, "text": text}


def skip_identifier(text, index):
    if text[index] == "\\":
        while index < len(text) and not text[index].isspace():
            index += 1
        return index
    match = re.compile(r"[\w$]+(\s*\[[^\]]*\])?").match(text, index)
    return match.end() if match else index + 1


# Index of the ')' that closes the '(' just before index, and the top-level
# items between, split at commas outside braces
def split_until_close(text, index):
    depth, items, start = 0, [], index
    while index < len(text):
        char = text[index]
        if char == "\\":
            index = skip_identifier(text, index)
            continue
        if char in "({":
            depth += 1
        elif char == "}":
            depth -= 1
        elif char == ")":
            if depth == 0:
                items.append(text[start:index])
                return index, [item.strip() for item in items if item.strip()]
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
        index += 1
    raise ValueError("an instance's connections run past the end of the module")


def item_width(item, widths):
    item = item.strip()
    if item.startswith("{") and item.endswith("}"):
        inner = item[1:-1] + ")"
        return sum(item_width(part, widths) for part in split_until_close(inner, 0)[1])
    sized = re.fullmatch(r"(\d+)\s*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+", item)
    if sized:
        return int(sized.group(1))
    ranged = re.fullmatch(r"(.+?)\s*\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]", item)
    if ranged:
        return abs(int(ranged.group(2)) - int(ranged.group(3))) + 1
    if re.fullmatch(r"[^\\].*?\s*\[\s*-?\d+\s*\]", item):
        return 1
    return widths.get(plain(item), 1)


# Port name and width of each connection of one instance, from just after its '('
def read_connections(text, index, widths):
    items = split_until_close(text, index)[1]
    connections = {}
    for item in items:
        named = re.fullmatch(r"\.(" + IDENTIFIER + r")\s*\((.*)\)", item, re.S)
        if not named:
            raise ValueError(f"connection '{item[:40]}' is not by name")
        expression = named.group(2).strip()
        connections[plain(named.group(1))] = item_width(expression, widths) if expression else 0
    return connections


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def read_gds(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(path)
    return [cell.name for cell in layout.top_cells()], {cell.name for cell in layout.each_cell()}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare_pins(label, pins, netlist_ports, faults):
    for bit in sorted(set(netlist_ports) - set(pins)):
        faults.append(f"{label}: no pin {bit} of the netlist")
    for bit in sorted(set(pins) - set(netlist_ports)):
        faults.append(f"{label}: pin {bit} is not a port of the netlist")
    for bit in sorted(set(pins) & set(netlist_ports)):
        if pins[bit] != netlist_ports[bit]:
            faults.append(f"{label}: pin {bit} is {pins[bit]}, the netlist's port is {netlist_ports[bit]}")


def span(name, buses):
    return f"bus {name}[{buses[name][0]}:{buses[name][1]}]" if name in buses else f"{name} is no bus"


def check_level(folder, level, corners, netlists, faults):
    base = os.path.join(folder, level, level)
    lef = read_lef(base + ".lef")
    netlist = netlists[level]
    ports = netlist["ports"]

    # Cell names
    if list(lef) != [level]:
        faults.append(f"{level}.lef: macros {sorted(lef)}, expected {level} alone")
    macro = lef.get(level, {"foreign": None, "pins": {}, "supplies": set()})
    if macro["foreign"] not in (None, level):
        faults.append(f"{level}.lef: FOREIGN {macro['foreign']}")
    try:
        tops, cells = read_gds(base + ".gds")
    except (ImportError, RuntimeError, OSError) as error:
        faults.append(f"{level}.gds: not read ({error})")
        tops, cells = [], set()
    if tops != [level]:
        faults.append(f"{level}.gds: top cells {tops}, expected {level} alone")
    missing = sorted(master for master in netlist["masters"] if master not in cells)
    if missing:
        faults.append(f"{level}.gds: no cell for {len(missing)} masters of the netlist, "
                      + " ".join(missing[:6]) + (" and more" if len(missing) > 6 else ""))

    # Pins of the abstract
    compare_pins(f"{level}.lef", macro["pins"], ports, faults)

    # Pins of each timing model
    lib_pins = {}
    for corner in corners:
        label = f"{level}_{corner}.lib"
        library = read_liberty(f"{base}_{corner}.lib")
        if list(library["cells"]) != [level]:
            faults.append(f"{label}: cells {sorted(library['cells'])}, expected {level} alone")
        if level not in library["cells"]:
            continue
        pins, buses = liberty_pins(library, level, faults, label)
        lib_pins[corner] = len(pins)
        compare_pins(label, pins, ports, faults)
        for name in sorted(set(buses) | set(netlist["buses"])):
            if buses.get(name) != netlist["buses"].get(name):
                faults.append(f"{label}: {span(name, buses)}, in the netlist {span(name, netlist['buses'])}")
        supplies = library["cells"][level]["supplies"]
        if supplies != macro["supplies"]:
            faults.append(f"{label}: supply pins {sorted(supplies)}, in the LEF {sorted(macro['supplies'])}")

    print(f"{level:10} LEF {len(macro['pins'])} pins and {len(macro['supplies'])} supplies, "
          f"netlist {len(ports)} port bits in {len(netlist['buses'])} buses, "
          f"Liberty " + " ".join(f"{corner} {count}" for corner, count in lib_pins.items()) +
          f", GDS {len(cells)} cells, {len(netlist['masters'])} masters placed")


# Each placed copy of another level connects that level's own ports, bus for bus
def check_instances(level, netlists, faults):
    netlist = netlists[level]
    for master, instances in netlist["masters"].items():
        if master not in netlists or master == level:
            continue
        block = netlists[master]
        directions = {}
        for bit, kind in block["ports"].items():
            name = bit.split("[")[0]
            directions[name if name in block["buses"] else bit] = kind
        widths = {name: 1 for name in directions}
        widths.update({name: abs(msb - lsb) + 1 for name, (msb, lsb) in block["buses"].items()})
        inputs = {name for name, kind in directions.items() if kind == "input"}
        for instance, index in instances:
            try:
                connections = read_connections(netlist["text"], index, netlist["widths"])
            except ValueError as error:
                faults.append(f"{level}.v: {instance}: {error}")
                continue
            for port, width in sorted(connections.items()):
                if port not in widths:
                    faults.append(f"{level}.v: {instance} connects {port}, which {master} lacks")
                elif width != widths[port]:
                    faults.append(f"{level}.v: {instance}.{port} takes {width} bits, {master} has {widths[port]}")
            for port in sorted(inputs - set(connections)):
                faults.append(f"{level}.v: input {port} of {instance} is left open")
        print(f"{level:10} {len(instances)} copies of {master} connect its ports")


def main():
    parser = argparse.ArgumentParser(description="Cells and pins of the hand-off views agree")
    parser.add_argument("folder", help="hand-off folder of one revision, with a folder for each level")
    parser.add_argument("--levels", nargs="+", required=True, help="names of the levels, each a folder")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    args = parser.parse_args()
    levels = args.levels

    faults = []
    try:
        netlists = {level: read_netlist(os.path.join(args.folder, level, level + ".v"), level)
                    for level in levels}
        for level in levels:
            check_level(args.folder, level, args.corners, netlists, faults)
        for level in levels:
            check_instances(level, netlists, faults)
    except (OSError, ValueError) as error:
        faults.append(str(error))

    for fault in faults[:40]:
        print(f"  {fault}")
    if len(faults) > 40:
        print(f"  and {len(faults) - 40} more")
    print(f"check_views: {'FAIL' if faults else 'PASS'}, {len(levels)} levels, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
