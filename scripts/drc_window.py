#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# drc_window.py : kit DRC deck on one window of a GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
import tempfile
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Power grid rules that the window is judged on
GRID_RULES = r"^(V[5-8]\.S\.|M[5-9]\.W\.)"


def clip(gds, top, box, out):
    layout = db.Layout()
    layout.read(gds)
    cell = layout.cell(top)
    if cell is None:
        raise SystemExit(f"drc_window: no cell {top} in {gds}")
    dbu = layout.dbu
    window = db.Box(*(round(value / dbu) for value in box))
    clipped = layout.clip(cell.cell_index(), window)
    layout.cell(clipped).name = "WINDOW"
    options = db.SaveLayoutOptions()
    options.add_cell(clipped)
    layout.write(out, options)


def counts(report):
    tree = ElementTree.parse(report)
    found = {}
    for item in tree.getroot().iter("item"):
        category = item.findtext("category", "").strip("'\"")
        found[category] = found.get(category, 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--top", required=True)
    parser.add_argument("--window", required=True, nargs=4, type=float, metavar=("X0", "Y0", "X1", "Y1"))
    parser.add_argument("--deck", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/drc/asap7.lydrc"))
    parser.add_argument("--rules", default=GRID_RULES)
    parser.add_argument("--keep", help="folder for the window and its report")
    args = parser.parse_args()

    if not os.path.isfile(args.deck):
        print(f"drc_window: FAIL, no deck {args.deck}")
        return 1
    folder = args.keep or tempfile.mkdtemp(prefix="drc_window_")
    os.makedirs(folder, exist_ok=True)
    window = os.path.join(folder, "window.gds")
    report = os.path.join(folder, "window.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    clip(args.gds, args.top, args.window, window)

    run = subprocess.run(["klayout", "-b", "-r", args.deck, "-rd", f"in_gds={window}",
                          "-rd", f"report_file={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.isfile(report):
        print(run.stdout[-2000:], run.stderr[-2000:])
        print("drc_window: FAIL, the deck did not run")
        return 1

    found = counts(report)
    judged = {rule: count for rule, count in found.items() if re.match(args.rules, rule)}
    for rule, count in sorted(found.items()):
        mark = "*" if rule in judged else " "
        print(f"{mark} {rule:<24} {count:8d}")
    total = sum(judged.values())
    print(f"drc_window: {'PASS' if total == 0 else 'FAIL'}, {total} markers of {args.rules} "
          f"in window {' '.join('%.3f' % v for v in args.window)} um")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
