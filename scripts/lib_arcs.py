#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# lib_arcs.py : timing arcs of chosen pins, base model against ECO model
# ----------------------------------------------------------------------------
"""Compares the timing arcs of the pins that match a pattern in pairs of
Liberty models (BASE ECO, one pair a corner) and lists every table whose
values differ, with the largest difference. Fails when a pin or an arc is
missing on either side, or the tables do not match in kind or size.

Usage: lib_arcs.py --pins 'sym_data*' BASE ECO [BASE ECO ...]
"""

import argparse
import fnmatch
import re
import sys


class ModelError(Exception):
    pass


def groups(text, start, end):
    """Yields (head, body_start, body_end) of the groups between start and end."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                raise ModelError(f"unbalanced group {match.group(1)}({match.group(2)})")
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def read_pins(path, wanted):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    pins = {}

    def visit(start, end):
        for kind, name, body_start, body_end in groups(text, start, end):
            if kind == "pin" and fnmatch.fnmatch(name, wanted):
                pins[name] = read_arcs(text, body_start, body_end, path, name)
            elif kind in ("library", "cell", "bus"):
                visit(body_start, body_end)

    visit(0, len(text))
    return pins


def read_arcs(text, start, end, path, pin):
    arcs = []
    for kind, _, body_start, body_end in groups(text, start, end):
        if kind != "timing":
            continue
        body = text[body_start:body_end]
        related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
        timing_type = re.search(r"timing_type\s*:\s*(\w+)\s*;", body)
        tables = {}
        for table, _, table_start, table_end in groups(text, body_start, body_end):
            values = re.search(r"values\s*\((.*?)\)\s*;", text[table_start:table_end], re.S)
            if not values:
                raise ModelError(f"{path}: pin {pin}, {table} has no values")
            numbers = [float(value) for value in re.findall(r"-?[\d.]+(?:[eE][-+]?\d+)?", values.group(1))]
            tables[table] = numbers
        arcs.append((related.group(1).strip() if related else "-", timing_type.group(1) if timing_type else "combinational", tables))
    return arcs


def compare(base_path, eco_path, wanted):
    base = read_pins(base_path, wanted)
    eco = read_pins(eco_path, wanted)
    faults = []
    rows = []
    if not base:
        faults.append(f"no pin matches {wanted} in {base_path}")
    for pin in sorted(set(base) | set(eco)):
        if pin not in eco:
            faults.append(f"pin {pin} is missing from {eco_path}")
            continue
        if pin not in base:
            faults.append(f"pin {pin} is missing from {base_path}")
            continue
        if len(base[pin]) != len(eco[pin]):
            faults.append(f"pin {pin} has {len(base[pin])} arcs in the base and {len(eco[pin])} in the ECO")
            continue
        for number, (old, new) in enumerate(zip(base[pin], eco[pin]), 1):
            if old[:2] != new[:2]:
                faults.append(f"pin {pin} arc {number} is {old[:2]} in the base and {new[:2]} in the ECO")
                continue
            if sorted(old[2]) != sorted(new[2]):
                faults.append(f"pin {pin} arc {number} has tables {sorted(old[2])} and {sorted(new[2])}")
                continue
            for table in sorted(old[2]):
                if len(old[2][table]) != len(new[2][table]):
                    faults.append(f"pin {pin} arc {number} {table} has {len(old[2][table])} and "
                                  f"{len(new[2][table])} values")
                    continue
                difference = max(abs(a - b) for a, b in zip(old[2][table], new[2][table]))
                rows.append((pin, number, old[0], old[1], table, difference))
    return rows, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()
    if len(args.models) % 2:
        print("lib_arcs: give the models in pairs, base then ECO")
        return 2
    status = 0
    for base_path, eco_path in zip(args.models[0::2], args.models[1::2]):
        try:
            rows, faults = compare(base_path, eco_path, args.pins)
        except (ModelError, OSError, ValueError) as error:
            print(f"lib_arcs: {eco_path}: FAIL, {error}")
            status = 1
            continue
        differing = [row for row in rows if row[5] > 0]
        print(f"lib_arcs: {eco_path} against {base_path}: {len({row[0] for row in rows})} pins, "
              f"{len(rows)} tables, {len(differing)} differ")
        for pin, number, related, timing_type, table, difference in differing:
            print(f"  {pin:16s} arc {number} ({related} {timing_type}) {table:18s} "
                  f"largest difference {difference:.3f}")
        for fault in faults:
            print(f"  fault: {fault}")
        if faults:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
