#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pin_plan.py : pin table of a level from its final DEF
# ----------------------------------------------------------------------------

import argparse
import csv
import re
import sys

EDGE_ORDER = ["north", "east", "south", "west", "inside"]

# Shape corners under each DEF orientation
ORIENT = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}

POINT = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"


def read_header(handle, path):
    dbu, die = None, None
    for line in handle:
        units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", line)
        if units:
            dbu = int(units.group(1))
        if re.match(r"\s*DIEAREA\b", line):
            points = [(int(x), int(y)) for x, y in re.findall(POINT, line)]
            if len(points) != 2:
                raise ValueError(f"{path}: DIEAREA is not a rectangle")
            die = (min(p[0] for p in points), min(p[1] for p in points),
                   max(p[0] for p in points), max(p[1] for p in points))
        if re.match(r"\s*PINS\s+\d+\s*;", line):
            break
    if dbu is None or die is None:
        raise ValueError(f"{path}: no UNITS or DIEAREA ahead of PINS")
    return dbu, die


def read_pin_entries(handle, path):
    text = []
    for line in handle:
        if re.match(r"\s*END\s+PINS\b", line):
            return " ".join(text).split(";")
        text.append(line.strip())
    raise ValueError(f"{path}: no END PINS")


# Every port shape of one pin, in DEF units on the die
def pin_shapes(entry, path):
    name = entry.split()[1]
    direction = re.search(r"\+\s*DIRECTION\s+(\S+)", entry)
    shapes = []
    for port in re.split(r"\+\s*PORT\b", entry)[1:] or [entry]:
        place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*" + POINT + r"\s*(\S+)", port)
        if not place:
            raise ValueError(f"{path}: pin {name} is not placed")
        origin = (int(place.group(1)), int(place.group(2)))
        orient = place.group(3)
        if orient not in ORIENT:
            raise ValueError(f"{path}: pin {name} has orientation {orient}")
        for layer, x0, y0, x1, y1 in re.findall(
                r"\+\s*LAYER\s+(\S+)(?:\s+MASK\s+\d+)?(?:\s+(?:SPACING|DESIGNRULEWIDTH)\s+\d+)?\s*"
                + POINT + r"\s*" + POINT, port):
            corners = [ORIENT[orient](int(x0), int(y0)), ORIENT[orient](int(x1), int(y1))]
            shapes.append((layer, (origin[0] + min(c[0] for c in corners),
                                   origin[1] + min(c[1] for c in corners),
                                   origin[0] + max(c[0] for c in corners),
                                   origin[1] + max(c[1] for c in corners))))
    if not shapes:
        raise ValueError(f"{path}: pin {name} has no shape")
    return name, direction.group(1) if direction else "unspecified", shapes


def edge_of(box, die):
    touching = [edge for edge, hit in (
        ("south", box[1] <= die[1]), ("north", box[3] >= die[3]),
        ("west", box[0] <= die[0]), ("east", box[2] >= die[2])) if hit]
    if len(touching) == 1:
        return touching[0]
    return "inside"


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description="Pin table of a level from its final DEF")
    parser.add_argument("def_file", help="final DEF of the level")
    parser.add_argument("-o", "--output", help="CSV file, standard output without it")
    args = parser.parse_args()

    try:
        with open(args.def_file) as handle:
            dbu, die = read_header(handle, args.def_file)
            entries = read_pin_entries(handle, args.def_file)
        rows = []
        for entry in entries:
            entry = entry.strip()
            if not entry.startswith("-"):
                continue
            name, direction, shapes = pin_shapes(entry, args.def_file)
            for layer, box in shapes:
                rows.append((name, direction, layer, edge_of(box, die), box))
    except (OSError, ValueError) as error:
        print(f"pin_plan: {error}", file=sys.stderr)
        return 1
    if not rows:
        print(f"pin_plan: {args.def_file} has no pins", file=sys.stderr)
        return 1

    # Pins in order along each edge, then the supply pins inside the outline
    def position(row):
        box = row[4]
        along = box[0] if row[3] in ("north", "south") else box[1]
        return EDGE_ORDER.index(row[3]), along, natural(row[0]), box

    output = open(args.output, "w", newline="") if args.output else sys.stdout
    table = csv.writer(output, lineterminator="\n")
    table.writerow(["pin", "direction", "layer", "edge", "x_um", "y_um", "width_um", "height_um"])
    for name, direction, layer, edge, box in sorted(rows, key=position):
        table.writerow([name, direction.lower(), layer, edge,
                        f"{(box[0] + box[2]) / 2 / dbu:.4f}", f"{(box[1] + box[3]) / 2 / dbu:.4f}",
                        f"{(box[2] - box[0]) / dbu:.4f}", f"{(box[3] - box[1]) / dbu:.4f}"])
    if args.output:
        output.close()
    return 0


if __name__ == "__main__":
    sys.exit(main())
