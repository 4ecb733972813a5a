#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# slvt_share.py : SLVT share of each level's netlist
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

LIMIT_PCT = 32.0

CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
KEYWORDS = {
    "input", "output", "inout", "wire", "reg", "logic", "assign", "supply0",
    "supply1", "tri", "parameter", "localparam", "defparam", "specify",
    "endspecify", "initial", "always", "function", "task",
}

STATEMENT = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(",
                       re.S)


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def read_modules(path):
    """Instances of every module in a structural netlist, by master name."""
    with open(path) as netlist:
        text = netlist.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\\\S+|\w+)(.*?)\bendmodule\b", text, re.S):
        name, body = match.group(1), match.group(2)
        masters = Counter()
        header_end = body.find(";")
        for statement in body[header_end + 1:].split(";"):
            found = STATEMENT.match(statement)
            if found and found.group(1) not in KEYWORDS:
                masters[found.group(1)] += 1
        modules[name] = masters
    if not modules:
        raise ValueError(f"{path}: no module")
    return modules


def top_of(modules):
    used = {master for masters in modules.values() for master in masters}
    tops = [name for name in modules if name not in used]
    if len(tops) != 1:
        raise ValueError(f"top module unclear: {', '.join(tops) or 'none'}")
    return tops[0]


def count_cells(modules, name, flavors, others, depth=0):
    """Adds the standard cells below module name, by threshold flavour."""
    if depth > 64:
        raise ValueError(f"module {name} instantiates itself")
    for master, copies in modules[name].items():
        if master in modules:
            below = Counter()
            count_cells(modules, master, below, others, depth + 1)
            for flavor, number in below.items():
                flavors[flavor] += number * copies
            continue
        flavor = CELL.search(master)
        if flavor is None:
            others[master] += copies
        elif not PHYSICAL.match(master):
            flavors[flavor.group(1)] += copies


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="SLVT share of each level, against the limit of "
                                     f"{LIMIT_PCT:g}% of its standard cells")
    parser.add_argument("netlists", nargs="+", help="one netlist a level")
    args = parser.parse_args()

    failed = False
    print(f"{'level':<16} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'share':>7}  limit")
    for path in args.netlists:
        try:
            modules = read_modules(path)
            top = top_of(modules)
            flavors = Counter()
            others = Counter()
            count_cells(modules, top, flavors, others)
        except (OSError, ValueError) as error:
            print(f"slvt_share: {path}: {error}", file=sys.stderr)
            failed = True
            continue

        cells = sum(flavors.values())
        if cells == 0:
            print(f"slvt_share: {path}: no standard cell in {top}", file=sys.stderr)
            failed = True
            continue
        share = 100.0 * flavors["SL"] / cells
        result = "pass" if share <= LIMIT_PCT else "FAIL"
        failed |= result == "FAIL"
        print(f"{top:<16} {cells:>8} {flavors['L']:>8} {flavors['R']:>8} {flavors['SL']:>8} "
              f"{share:>6.1f}%  {LIMIT_PCT:g}%  {result}")
        if others:
            listed = ", ".join(f"{number} {master}" for master, number in sorted(others.items()))
            print(f"{'':<16} not counted: {listed}")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
