#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# invert_gate.py : netlist copy with one gate inverted
# ----------------------------------------------------------------------------

import argparse
import re
import sys

# Each swap keeps the pins and inverts the output
SWAPS = {"AND2x2": "NAND2x1", "OR2x2": "NOR2x1", "BUFx2": "INVx1"}
REGISTER = re.compile(r"^(SDFH|SDFL|DFFH|DFFL)")
STATEMENT = re.compile(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def instances(text, start):
    position = start
    for statement in text[start:].split(";"):
        match = STATEMENT.match(statement)
        if match:
            pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
            offset = position + statement.index(match.group(1))
            yield match.group(1), match.group(2).strip(), pins, offset
        position += len(statement) + 1


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with one gate's function inverted")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    parser.add_argument("--instance", help="gate to invert, by default the first swappable gate "
                                           "that drives the data pin of a register")
    args = parser.parse_args()

    with open(args.netlist) as handle:
        text = handle.read()

    # The top module comes last
    starts = [match.start() for match in re.finditer(r"(?m)^module\s", text)]
    if not starts:
        print(f"invert_gate: {args.netlist}: no module", file=sys.stderr)
        return 1
    cells = list(instances(text, starts[-1]))

    data_loads = {}
    for cell, name, pins, _ in cells:
        if REGISTER.match(cell) and "D" in pins:
            data_loads.setdefault(pins["D"], name)

    chosen = None
    for cell, name, pins, offset in cells:
        base = cell.split("_ASAP7_")[0]
        if base not in SWAPS:
            continue
        if args.instance and name == args.instance:
            chosen = (cell, name, pins, offset)
            break
        if not args.instance and pins.get("Y") in data_loads:
            chosen = (cell, name, pins, offset)
            break
    if not chosen:
        print(f"invert_gate: no gate to invert in {args.netlist}", file=sys.stderr)
        return 1

    # Swap the cell name in place
    cell, name, pins, offset = chosen
    base = cell.split("_ASAP7_")[0]
    swapped = SWAPS[base] + cell[len(base):]
    assert text[offset:offset + len(cell)] == cell
    with open(args.copy, "w") as handle:
        handle.write(text[:offset] + swapped + text[offset + len(cell):])

    load = data_loads.get(pins.get("Y"), "no register")
    print(f"inverted {name}: {cell} to {swapped}, output {pins.get('Y')} into {load}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
